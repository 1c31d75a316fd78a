# Hand-off views for chip integration

# Revisions
# Each revision names its routed top (the DEF lies beside the database), the top's GDS and its
# folder of mode SDC files. The 1.18 GHz revisions hold the same routed bank. Release 1.1 ships
# both revisions with the IND_OFF ECO; the base and the I/O ECO revision without it are named
# for the checks on bad inputs and for a hand-off of release 1.0's kind.
HANDOFF_REVISIONS := ind_off eco_ind_off
HANDOFF_ODB_base := $(BUILD)/btb_top/route/btb_top.odb
HANDOFF_GDS_base := $(BUILD)/btb_top/gds/btb_top.gds
HANDOFF_SDC_DIR_base := constraints/btb_top
HANDOFF_ODB_eco := $(BUILD)/btb_top_eco/eco/btb_top.odb
HANDOFF_GDS_eco := $(BUILD)/btb_top_eco/gds/btb_top.gds
HANDOFF_SDC_DIR_eco := constraints/btb_top_eco
HANDOFF_ODB_ind_off := $(BUILD)/btb_top_ind_off/eco/btb_top.odb
HANDOFF_GDS_ind_off := $(BUILD)/btb_top_ind_off/gds/btb_top.gds
HANDOFF_SDC_DIR_ind_off := constraints/btb_top
HANDOFF_ODB_eco_ind_off := $(BUILD)/btb_top_eco_ind_off/eco/btb_top.odb
HANDOFF_GDS_eco_ind_off := $(BUILD)/btb_top_eco_ind_off/gds/btb_top.gds
HANDOFF_SDC_DIR_eco_ind_off := constraints/btb_top_eco

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Levels of a revision
# The top's level gives its settings and the bank's views it was built with, and the bank's
# level the routed bank that the views hold. Both are the 1.18 GHz levels unless the revision
# names others, as a speed grade does.
handoff_top = $(or $(HANDOFF_TOP_LEVEL_$(1)),btb_top)
handoff_bank = $(or $(HANDOFF_BANK_LEVEL_$(1)),btb_bank)
handoff_abstract = $(BUILD)/$(call handoff_bank,$(1))/abstract
handoff_bank_odb = $(BUILD)/$(call handoff_bank,$(1))/route/$(call handoff_bank,$(1)).odb
handoff_bank_netlist = $(BUILD)/$(call handoff_bank,$(1))/netlist/$(call handoff_bank,$(1)).v
handoff_bank_gds = $(BLOCK_GDS_$(call handoff_top,$(1)))
handoff_top_inputs = $(BLOCK_LEFS_$(call handoff_top,$(1))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_abstract,$(1))/btb_bank_$(corner).lib)

# A grade's folder holds only the mode files it changes, and the design's serve the others.
handoff_bank_sdc = $(firstword $(wildcard constraints/$(call handoff_bank,$(1))/$(2).sdc) constraints/btb_bank/$(2).sdc)

# A revision's mode files may source the base's timing file, so both folders count as inputs.
handoff_sdc_inputs = $(sort $(wildcard $(HANDOFF_SDC_DIR_$(1))/*.sdc $(HANDOFF_SDC_DIR_base)/*.sdc))
handoff_def = $(basename $(HANDOFF_ODB_$(1))).def
handoff_views = $(foreach level,btb_top btb_bank,$(addprefix $(HANDOFF_DIR)/$(1)/$(level),.lef .v .gds \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
	$(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_DIR)/logs/$(1)-$(level)-$(mode)-,original.txt plain.txt)))

# $(call handoff_top_view,REVISION,CORNER)
# Liberty and SPEF of the top at one corner, each in a session of its own from the functional
# SDC without port drivers; the slow session also writes the LEF.
define handoff_top_view
$(HANDOFF_DIR)/$(1)/btb_top_$(2).lib: $(HANDOFF_DIR)/stamps/$(1)-views
	$$(call pnr_run,$(call handoff_top,$(1)),flow/abstract.tcl,$(HANDOFF_ODB_$(1)),$(HANDOFF_DIR)/$(1)/btb_top.odb,$(2),$(HANDOFF_DIR)/logs/$(1)-btb_top-abstract-$(2).log,SDC_FILE=$(HANDOFF_SDC_DIR_$(1))/func.sdc)
$(HANDOFF_DIR)/$(1)/btb_top_$(2).spef: $(HANDOFF_DIR)/$(1)/btb_top_$(2).lib ;
endef

# $(call handoff_sdc,REVISION,LEVEL,ODB,SDC,MODE)
# Plain SDC of a mode, and the figures of the mode SDC and of its plain copy, each read in a
# session of its own. The files are named after the level's design.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_$(5).sdc: $(HANDOFF_DIR)/stamps/$(1)-$(call design_of,$(2))-sdc $(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_slow.spef $(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_fast.spef
	$$(call pnr_run,$(2),flow/handoff_sdc.tcl,$(3),$(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_$(5).odb,,$(HANDOFF_DIR)/logs/$(1)-$(call design_of,$(2))-$(5)-sdc.log,SDC_FILE=$(4) SPEF_DIR=$(HANDOFF_DIR)/$(1))

$(HANDOFF_DIR)/logs/$(1)-$(call design_of,$(2))-$(5)-original.txt: $(HANDOFF_DIR)/stamps/$(1)-$(call design_of,$(2))-sdc scripts/sdc_figures.tcl $(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_slow.spef $(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_fast.spef
	$$(call pnr_run,$(2),scripts/sdc_figures.tcl,$(3),$$(basename $$@).odb,,$$(basename $$@).log,SDC_FILE=$(4) SPEF_DIR=$(HANDOFF_DIR)/$(1) FIGURES=$$@)

$(HANDOFF_DIR)/logs/$(1)-$(call design_of,$(2))-$(5)-plain.txt: $(HANDOFF_DIR)/$(1)/$(call design_of,$(2))_$(5).sdc scripts/sdc_figures.tcl
	$$(call pnr_run,$(2),scripts/sdc_figures.tcl,$(3),$$(basename $$@).odb,,$$(basename $$@).log,SDC_FILE=$$< SPEF_DIR=$(HANDOFF_DIR)/$(1) FIGURES=$$@)
endef

# $(call handoff_rules,REVISION)
# The sessions read the top's database, which the metal ECO writes a stage after its DEF, so
# the stamps wait for both when stages run side by side.
define handoff_rules
# Top views
$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)-views,$(call level_settings,$(call handoff_top,$(1))) flow/abstract.tcl $(call handoff_sdc_inputs,$(1)) $(call handoff_def,$(1)) $(call handoff_top_inputs,$(1)))
$(HANDOFF_DIR)/stamps/$(1)-views: $(call handoff_def,$(1)) $(HANDOFF_ODB_$(1)) $(call handoff_top_inputs,$(1))
$(HANDOFF_DIR)/$(1)/btb_top.lef: $(HANDOFF_DIR)/$(1)/btb_top_slow.lib ;

# Netlist of the routed top
$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)-netlist,flow/common.tcl flow/netlist.tcl $(call handoff_def,$(1)))
$(HANDOFF_DIR)/stamps/$(1)-netlist: $(call handoff_def,$(1)) $(HANDOFF_ODB_$(1))
$(HANDOFF_DIR)/$(1)/btb_top.v: $(HANDOFF_DIR)/stamps/$(1)-netlist $(BLOCK_LEFS_$(call handoff_top,$(1)))
	$$(call pnr_run,$(call handoff_top,$(1)),flow/netlist.tcl,$(HANDOFF_ODB_$(1)),$(HANDOFF_DIR)/$(1)/btb_top.odb,,$(HANDOFF_DIR)/logs/$(1)-btb_top-netlist.log)

# SDC of each mode at both levels
$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)-btb_top-sdc,$(call level_settings,$(call handoff_top,$(1))) flow/timing.tcl flow/handoff_sdc.tcl $(call handoff_sdc_inputs,$(1)) $(call handoff_def,$(1)) $(call handoff_top_inputs,$(1)))
$(HANDOFF_DIR)/stamps/$(1)-btb_top-sdc: $(call handoff_def,$(1)) $(HANDOFF_ODB_$(1)) $(call handoff_top_inputs,$(1))
$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)-btb_bank-sdc,$(call level_settings,$(call handoff_bank,$(1))) flow/timing.tcl flow/handoff_sdc.tcl $(call sdc_inputs,$(call handoff_bank,$(1))) $(basename $(call handoff_bank_odb,$(1))).def)
$(HANDOFF_DIR)/stamps/$(1)-btb_bank-sdc: $(basename $(call handoff_bank_odb,$(1))).def

# GDS with the bank inside
$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)-gds,flow/gds.py flow/handoff_gds.py $(HANDOFF_GDS_$(1)) $(call handoff_bank_gds,$(1)))
$(HANDOFF_DIR)/stamps/$(1)-gds: $(HANDOFF_GDS_$(1)) $(call handoff_bank_gds,$(1))
$(HANDOFF_DIR)/$(1)/btb_top.gds: $(HANDOFF_DIR)/stamps/$(1)-gds
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "btb_top: $(1)-gds"
	@$(KLAYOUT_PYTHON) flow/handoff_gds.py --gds $(HANDOFF_GDS_$(1)) --top btb_top $(addprefix --block ,$(call handoff_bank_gds,$(1))) \
	--allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(HANDOFF_DIR)/logs/$(1)-btb_top-gds.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(HANDOFF_DIR)/logs/$(1)-btb_top-gds.log; exit 1; }

# Check
$(HANDOFF_DIR)/logs/$(1)-check.txt: $(call handoff_views,$(1)) scripts/check_handoff.tcl
	@echo "$(1): check of the hand-off views"
	@HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_FIGURES=$(HANDOFF_DIR)/logs/$(1) \
	HANDOFF_LEVELS="btb_top $(call handoff_def,$(1)) btb_bank $(basename $(call handoff_bank_odb,$(1))).def" \
	$(STA) -no_init -no_splash -exit scripts/check_handoff.tcl > $$@.new 2>&1; \
	status=$$$$?; cat $$@.new; if [ $$$$status -ne 0 ]; then echo "$(1): hand-off check failed (exit $$$$status)"; exit 1; fi
	@mv $$@.new $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/logs/$(1)-check.txt
endef

# $(call handoff_copy,REVISION,FILE,NAME)
# The bank's own views, as the top was built with them, under the bank design's names
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(3): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

# $(call handoff_revision,REVISION)
# Each session of the bank's abstract writes its corner's SPEF beside the Liberty file.
define handoff_revision
$(eval $(call handoff_rules,$(1)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_sdc,$(1),$(call handoff_top,$(1)),$(HANDOFF_ODB_$(1)),$(HANDOFF_SDC_DIR_$(1))/$(mode).sdc,$(mode)))\
	$(eval $(call handoff_sdc,$(1),$(call handoff_bank,$(1)),$(call handoff_bank_odb,$(1)),$(call handoff_bank_sdc,$(1),$(mode)),$(mode))))
$(foreach view,$(call handoff_abstract,$(1))/btb_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_abstract,$(1))/btb_bank_$(corner).lib $(call handoff_abstract,$(1))/btb_bank_$(corner).spef),\
	$(eval $(call handoff_copy,$(1),$(view),$(notdir $(view)))))
$(eval $(call handoff_copy,$(1),$(call handoff_bank_netlist,$(1)),btb_bank.v))
$(eval $(call handoff_copy,$(1),$(call handoff_bank_gds,$(1)),btb_bank.gds))
$(eval $(call handoff_abstract,$(1))/btb_bank_%.spef: $(call handoff_abstract,$(1))/btb_bank_%.lib ;)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: route $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# Checks on bad inputs
# Views of two small levels with known faults must fail, each fault by name, and the routed
# top's GDS must be refused with a bank GDS other than the one it holds.
HANDOFF_CASE := $(HANDOFF_DIR)/tests
.PHONY: check-handoff-bad
check-handoff-bad: $(HANDOFF_GDS_base)
	@mkdir -p $(HANDOFF_CASE)
	@if HANDOFF_DIR=tests/cases/handoff HANDOFF_FIGURES=tests/cases/handoff/figures \
		HANDOFF_LEVELS="blk tests/cases/handoff/blk.def blk2 tests/cases/handoff/blk.def" \
		$(STA) -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_CASE)/check.log 2>&1; then \
		echo "hand-off check passed a bad case"; exit 1; fi
	@grep FAIL $(HANDOFF_CASE)/check.log
	@for fault in $$(cat tests/cases/handoff/expected_faults.txt); do \
		grep -q "FAIL $$fault " $(HANDOFF_CASE)/check.log || { echo "fault $$fault not found"; exit 1; }; done
	@$(KLAYOUT_PYTHON) tests/cases/handoff/other_bank.py $(HANDOFF_CASE)/other_bank.gds
	@if $(KLAYOUT_PYTHON) flow/handoff_gds.py --gds $(HANDOFF_GDS_base) --top btb_top --block $(HANDOFF_CASE)/other_bank.gds \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --output $(HANDOFF_CASE)/btb_top.gds > $(HANDOFF_CASE)/gds.log 2>&1; then \
		echo "hand-off GDS took another bank"; exit 1; fi
	@grep "btb_bank differs" $(HANDOFF_CASE)/gds.log
	@echo "hand-off checks fail the bad cases, as they should"
