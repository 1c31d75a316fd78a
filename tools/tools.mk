# Tools, kit views, synthesis and equivalence

SYNTH := gatesyn
PNR := laypnr
OPENROAD := openroad
STA := sta
SIM := poppy
EQCHECK := eqcheck
KLAYOUT := klayout
KLAYOUT_PYTHON := /opt/eda/bin/python3
TCLSH := tclsh

# ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_VTS := LVT SLVT RVT
# $(call asap7_liberty,CORNER): standard cells of every Vt in use, then the SRAM's typical-only view
asap7_liberty = $(foreach vt,$(ASAP7_VTS),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(SRAM_LIBERTY)
SRAM_LIBERTY := $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(ASAP7_DIR)/lef/fakeram_256x128.lef
LIBERTY_SLOW := $(call asap7_liberty,SS)
LIBERTY_TYPICAL := $(call asap7_liberty,TT)
LIBERTY_FAST := $(call asap7_liberty,FF)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RTL_btb_bank := $(BANK_RTL)
SYNTH_RTL_btb_top := $(TOP_RTL)
SYNTH_BLACKBOX_btb_bank :=
SYNTH_BLACKBOX_btb_top := btb_bank

# $(call synth_level,NAME)
# NAME is a level, or a copy of one with changed RTL, whose SYNTH_TOP_NAME gives the level.
# A level of another speed grade reads its constraints from SYNTH_SDC_DIR_NAME. An SDC may read
# only below its own folder and DESIGN_HOME, so that is the project's root, where a grade's
# files read the design's own.
synth_top = $(or $(SYNTH_TOP_$(1)),$(1))
synth_sdc_dir = $(or $(SYNTH_SDC_DIR_$(1)),constraints/$(call synth_top,$(1)))
define synth_level
$(call stamp_rule,$(BUILD)/$(1)/synth/inputs.sha,$(SYNTH_RTL_$(1)) $(sort $(wildcard $(call synth_sdc_dir,$(1))/*.sdc constraints/$(call synth_top,$(1))/*.sdc)) $(SYNTH_SCRIPT) tools/tools.mk)

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)
	@echo "$(1): synthesis"
	@DESIGN_HOME=$(CURDIR) $(SYNTH) $(SYNTH_SCRIPT) -top $(call synth_top,$(1)) -out $$(@D) -threads $(THREADS) -sdc $(call synth_sdc_dir,$(1))/func.sdc \
		-blackbox "$(SYNTH_BLACKBOX_$(call synth_top,$(1)))" -lib "$(LIBERTY_SLOW)" -rtl "$(SYNTH_RTL_$(1))" \
		> $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/cells.txt
	@grep -h "FLOW-040" $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/netlist.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(foreach level,$(LEVELS),synth-$(level))

# Equivalence of a netlist with the RTL
# The scan outputs come off both sides and scan_en is held at 0, so a stitched netlist is
# compared in functional mode. eqcheck refuses paths through links, hence the real folder.
EQUIV_NETLIST_btb_bank ?= $(BUILD)/btb_bank/synth/netlist.v
EQUIV_NETLIST_btb_top ?= $(BUILD)/btb_top/synth/netlist.v
EQCHECK_CLOCKS_btb_bank := clk
EQCHECK_CLOCKS_btb_top := clk apb_clk
EQCHECK_BUDGET_S ?= 3600

# $(call eqcheck_level,NAME), NAME as for synth_level
define eqcheck_level
.PHONY: equiv-$(1)
equiv-$(1): $(EQUIV_NETLIST_$(1)) $(BUILD)/$(1)/synth/netlist.v
	@rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
	@echo "$(1): equivalence of $(EQUIV_NETLIST_$(1)) with the RTL"
	@$(SYNTH) ref --top $(call synth_top,$(1)) --threads $(THREADS) --lib "$(LIBERTY_SLOW)" $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$(call synth_top,$(1)))) \
		--remove-port scan_out -o $(BUILD)/$(1)/eqcheck/in/reference.v \
		--findings $(BUILD)/$(1)/eqcheck/findings.txt $(SYNTH_RTL_$(1)) > $(BUILD)/$(1)/eqcheck/reference.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/eqcheck/reference.log; exit 1; }
	@$(TCLSH) tools/remove_ports.tcl $(EQUIV_NETLIST_$(1)) $(BUILD)/$(1)/eqcheck/in/netlist.v $(call synth_top,$(1)) scan_out
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	@$(TCLSH) tools/eqcheck_job.tcl -top $(call synth_top,$(1)) -clocks "$(EQCHECK_CLOCKS_$(call synth_top,$(1)))" -lib "$(LIBERTY_SLOW)" \
		-findings $(BUILD)/$(1)/eqcheck/findings.txt -budget $(EQCHECK_BUDGET_S) -threads $(THREADS) \
		> $(BUILD)/$(1)/eqcheck/job.yaml
	@cd "$$$$(realpath $(BUILD)/$(1)/eqcheck)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$$$?; tail -n 3 eqcheck.log; \
		if [ $$$$status -ne 0 ]; then echo "equiv-$(1): no proof (exit $$$$status)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))

# Tool options that the layout's own stage scripts read through a hook
export CTS_OPTIONS_HOOK := $(CURDIR)/tools/cts_options.tcl

include tools/reset_sim.mk
include tools/mutants.mk
