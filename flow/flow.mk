# Layout flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

NETLIST_btb_bank ?= $(BUILD)/btb_bank/synth/netlist.v
NETLIST_btb_top ?= $(BUILD)/btb_top/synth/netlist.v
SDC_btb_bank ?= constraints/btb_bank/flow.sdc
SDC_btb_top ?= constraints/btb_top/flow.sdc
# A level of another speed grade is built from the same design and stage scripts, into a folder
# of its own: DESIGN_LEVEL names the design, and LEVEL_ENV_LEVEL and LEVEL_FILES_LEVEL the grade's
# setting and the file that holds its settings.
design_of = $(or $(DESIGN_$(1)),$(1))
level_settings = flow/common.tcl flow/$(call design_of,$(1)).tcl $(LEVEL_FILES_$(1))

# The flow SDC sources its neighbours and the design's own, so all of them count as inputs.
NETLIST_STAGE ?= route
sdc_inputs = $(sort $(wildcard $(dir $(SDC_$(1)))*.sdc constraints/$(call design_of,$(1))/*.sdc))

# The top places the banks from the routed bank's abstract.
ABSTRACT_DIR := $(BUILD)/btb_bank/abstract
BLOCK_LEFS_btb_top := $(ABSTRACT_DIR)/btb_bank.lef
BLOCK_LIBS_btb_top := $(ABSTRACT_DIR)/btb_bank_slow.lib
BLOCK_REPORTS_btb_top := $(BUILD)/btb_bank/report/summary.txt

# $(call pnr_run,LEVEL,SCRIPT,IN_DB,OUT_DB[,CORNER[,LOG[,SETTINGS]]])
# The log goes to BUILD/LEVEL/logs unless LOG names another file. SETTINGS are further
# environment variables (NAME=value ...), which override the ones set here.
pnr_log = $(or $(2),$(BUILD)/$(1)/logs/$(basename $(notdir $(3)))$(if $(4),-$(4)).log)
pnr_label = $(1): $(if $(2),$(basename $(notdir $(2))),$(basename $(notdir $(3)))$(if $(4), $(4)))
define pnr_run
@mkdir -p $(dir $(4)) $(dir $(call pnr_log,$(1),$(6),$(2),$(5)))
@echo "$(call pnr_label,$(1),$(6),$(2),$(5))"
@start=$$(date +%s); \
CORNER=$(or $(5),slow) DESIGN_NAME=$(call design_of,$(1)) $(LEVEL_ENV_$(1)) VERILOG_FILES=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) IN_DB=$(3) OUT_DB=$(4) \
ADDITIONAL_LEFS="$(BLOCK_LEFS_$(1))" ADDITIONAL_LIBS="$(BLOCK_LIBS_$(1))" BLOCK_REPORTS="$(BLOCK_REPORTS_$(1))" REPORTS_DIR=$(dir $(4)) $(7) \
$(PNR) -threads $(THREADS) -exit $(2) > $(call pnr_log,$(1),$(6),$(2),$(5)) 2>&1 \
|| { tail -n 20 $(call pnr_log,$(1),$(6),$(2),$(5)); rm -f $@ $(4) $(basename $(4)).def; exit 1; }; \
echo "$(call pnr_label,$(1),$(6),$(2),$(5)) took $$(( $$(date +%s) - start )) s"
endef

# $(call stage_rule,LEVEL,STAGE,PREVIOUS_STAGE,OTHER_INPUTS)
# A stage reads the previous stage's database and writes its own, with a DEF beside it.
define stage_rule
$(call stamp_rule,$(BUILD)/$(1)/stamps/$(2),$(call level_settings,$(1)) flow/$(2).tcl $(call sdc_inputs,$(1)) $(4) $(if $(3),$(BUILD)/$(1)/$(3)/$(1).def))
$(BUILD)/$(1)/stamps/$(2): $(SDC_$(1)) $(4) $(if $(3),$(BUILD)/$(1)/$(3)/$(1).def)
$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/stamps/$(2)
	$$(call pnr_run,$(1),flow/$(2).tcl,$(if $(3),$(BUILD)/$(1)/$(3)/$(1).odb),$$@)
$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/$(1).odb ;
.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).odb
endef

# The floorplan reads the pin-order file that the level's settings name, if any, so every such
# file counts as its input.
pin_order_files := $(wildcard pins/*.pins)

# Stages
# Clock tree and routing join this chain after placement.
define level_rules
$(call stage_rule,$(1),floorplan,,$(NETLIST_$(1)) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(pin_order_files))
$(call stage_rule,$(1),scan,floorplan,$(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)))
$(call stage_rule,$(1),pdn,scan,$(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)))
$(call stage_rule,$(1),place,pdn,$(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)))

# Timing report and picture of the placed level
$(call stamp_rule,$(BUILD)/$(1)/stamps/report,$(call level_settings,$(1)) flow/report.tcl $(call sdc_inputs,$(1)) $(BUILD)/$(1)/place/$(1).def $(BLOCK_REPORTS_$(1)))
$(BUILD)/$(1)/stamps/report: $(BUILD)/$(1)/place/$(1).def $(BLOCK_REPORTS_$(1))
$(BUILD)/$(1)/report/timing.rpt: $(BUILD)/$(1)/stamps/report
	$$(call pnr_run,$(1),flow/report.tcl,$(BUILD)/$(1)/place/$(1).odb,$(BUILD)/$(1)/report/$(1).odb)

$(call stamp_rule,$(BUILD)/$(1)/stamps/picture,$(call level_settings,$(1)) flow/picture.tcl $(BUILD)/$(1)/place/$(1).def)
$(BUILD)/$(1)/stamps/picture: $(BUILD)/$(1)/place/$(1).def
$(BUILD)/$(1)/report/$(1).png: $(BUILD)/$(1)/stamps/picture
	@mkdir -p $$(dir $$@)
	@DESIGN_NAME=$(call design_of,$(1)) $(LEVEL_ENV_$(1)) DEF_FILE=$(BUILD)/$(1)/place/$(1).def IMAGE_FILE=$$@ ADDITIONAL_LEFS="$(BLOCK_LEFS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

.PHONY: report-$(1)
report-$(1): $(BUILD)/$(1)/report/timing.rpt $(BUILD)/$(1)/report/$(1).png

# Netlist of the last stage, for the equivalence check
$(call stamp_rule,$(BUILD)/$(1)/stamps/netlist,flow/common.tcl flow/netlist.tcl $(BUILD)/$(1)/$(NETLIST_STAGE)/$(1).def)
$(BUILD)/$(1)/stamps/netlist: $(BUILD)/$(1)/$(NETLIST_STAGE)/$(1).def
$(BUILD)/$(1)/netlist/$(1).v: $(BUILD)/$(1)/stamps/netlist
	$$(call pnr_run,$(1),flow/netlist.tcl,$(BUILD)/$(1)/$(NETLIST_STAGE)/$(1).odb,$(BUILD)/$(1)/netlist/$(1).odb)

.PHONY: netlist-$(1)
netlist-$(1): $(BUILD)/$(1)/netlist/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Bank abstract for the top
# The top reads the routed bank's views. Each corner's view is written in a session of its own,
# from an SDC without driving cells.
# $(call abstract_rules,BANK_LEVEL,TOP_LEVEL)
define abstract_rules
$(call stamp_rule,$(BUILD)/$(1)/stamps/abstract,$(call level_settings,$(1)) flow/abstract.tcl $(call sdc_inputs,$(1)) $(BUILD)/$(1)/route/$(1).def)
$(BUILD)/$(1)/stamps/abstract: $(BUILD)/$(1)/route/$(1).def
$(BLOCK_LEFS_$(2)): $(BUILD)/$(1)/stamps/abstract
	$$(call pnr_run,$(1),flow/abstract.tcl,$(BUILD)/$(1)/route/$(1).odb,$(BUILD)/$(1)/abstract/btb_bank.odb,slow)
$(BLOCK_LIBS_$(2)): $(BLOCK_LEFS_$(2)) ;
$(BUILD)/$(1)/abstract/btb_bank_typical.lib: $(BUILD)/$(1)/stamps/abstract
	$$(call pnr_run,$(1),flow/abstract.tcl,$(BUILD)/$(1)/route/$(1).odb,$(BUILD)/$(1)/abstract/btb_bank.odb,typical)
$(BUILD)/$(1)/abstract/btb_bank_fast.lib: $(BUILD)/$(1)/stamps/abstract
	$$(call pnr_run,$(1),flow/abstract.tcl,$(BUILD)/$(1)/route/$(1).odb,$(BUILD)/$(1)/abstract/btb_bank.odb,fast)

.PHONY: abstract-$(1)
abstract-$(1): $(BLOCK_LEFS_$(2)) $(BUILD)/$(1)/abstract/btb_bank_typical.lib $(BUILD)/$(1)/abstract/btb_bank_fast.lib
endef

$(eval $(call abstract_rules,btb_bank,btb_top))

.PHONY: place
place: $(foreach level,$(LEVELS),report-$(level)) abstract-btb_bank

# Floorplan check
# $(call floorplan_check,LEVEL,DEF)
# PIN_ORDER holds the top to another revision's pin-order file, such as pins/btb_top_eco.pins.
floorplan_check = LEVEL=$(1) DESIGN_NAME=$(call design_of,$(1)) $(LEVEL_ENV_$(1)) DEF_FILE=$(2) PIN_ORDER="$(PIN_ORDER)" ADDITIONAL_LEFS="$(BLOCK_LEFS_$(1))" $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/$(level).def)
	@$(foreach level,$(LEVELS),$(call floorplan_check,$(level),$(BUILD)/$(level)/place/$(level).def) &&) true

# Floorplans with known faults must fail, each fault by name: a bank with four, and a top with
# a pin off its place in the pin order.
FLOORPLAN_CASE := $(BUILD)/tests/floorplan

# $(call floorplan_case,LEVEL,BREAK_SCRIPT,EXPECTED_FAULTS)
define floorplan_case
	@mkdir -p $(FLOORPLAN_CASE)
	@DESIGN_NAME=$(1) DEF_FILE=$(BUILD)/$(1)/place/$(1).def OUT_DEF=$(FLOORPLAN_CASE)/$(1)_bad.def ADDITIONAL_LEFS="$(BLOCK_LEFS_$(1))" \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit tests/cases/floorplan/$(2) > $(FLOORPLAN_CASE)/$(1)_break.log 2>&1 \
	|| { tail -n 20 $(FLOORPLAN_CASE)/$(1)_break.log; exit 1; }
	@if $(call floorplan_check,$(1),$(FLOORPLAN_CASE)/$(1)_bad.def) > $(FLOORPLAN_CASE)/$(1)_check.log 2>&1; then \
	echo "floorplan check passed a broken $(1) floorplan"; exit 1; fi
	@cat $(FLOORPLAN_CASE)/$(1)_check.log | grep FAIL
	@for fault in $$(cat tests/cases/floorplan/$(3)); do \
	grep -q "FAIL $$fault" $(FLOORPLAN_CASE)/$(1)_check.log || { echo "fault $$fault not found"; exit 1; }; done
endef

check-floorplan-bad: $(BUILD)/btb_bank/place/btb_bank.def $(BUILD)/btb_top/place/btb_top.def
	$(call floorplan_case,btb_bank,break_bank.tcl,expected_faults.txt)
	$(call floorplan_case,btb_top,move_top_pin.tcl,expected_top_faults.txt)
	@echo "floorplan check failed the broken floorplans as expected"

# Pin order of the routed top
# The base file was taken once from the signed-off layout, and the floorplan places the top's
# pins from it since.
PIN_ORDER_DEF ?= $(BUILD)/btb_top/route/btb_top.def
PIN_ORDER_REVISION ?= base
.PHONY: pin-order
pin-order:
	@DESIGN_NAME=btb_top DEF_FILE=$(PIN_ORDER_DEF) REVISION=$(PIN_ORDER_REVISION) OUT_FILE=pins/btb_top_$(PIN_ORDER_REVISION).pins \
	ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top)" $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/write_pin_order.tcl

# Slack of the last stage against the open items
SLACK_STAGE ?= route
.PHONY: check-slack
check-slack: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(SLACK_STAGE)/$(level).odb)
	@$(TCLSH) scripts/check_slack.tcl signoff/pending $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(SLACK_STAGE)/summary.txt)

.PHONY: check-slack-bad
check-slack-bad:
	@if $(TCLSH) scripts/check_slack.tcl tests/cases/slack/pending tests/cases/slack/summary.txt; then \
		echo "check-slack passed a bad case"; exit 1; else echo "check-slack fails the bad case, as it should"; fi

include flow/scan.mk
include flow/route.mk
