# 1.25 GHz grade
# Both levels are built again at 800 ps by the same stage scripts, from the same outlines, macro
# places and pin orders, into folders of their own. The bank is the frozen RTL and the top the
# RTL with the IND_OFF patch, synthesized with the rest.

GRADE_LEVELS := btb_bank_1g25 btb_top_1g25

DESIGN_btb_bank_1g25 := btb_bank
DESIGN_btb_top_1g25 := btb_top
$(foreach level,$(GRADE_LEVELS),\
	$(eval LEVEL_ENV_$(level) := GRADE=1g25)\
	$(eval LEVEL_FILES_$(level) := flow/grade_1g25.tcl)\
	$(eval NETLIST_$(level) := $(BUILD)/$(level)/synth/netlist.v)\
	$(eval SDC_$(level) := constraints/$(level)/flow.sdc))

# Synthesis
SYNTH_TOP_btb_bank_1g25 := btb_bank
SYNTH_RTL_btb_bank_1g25 := $(BANK_RTL)
SYNTH_SDC_DIR_btb_bank_1g25 := constraints/btb_bank_1g25
SYNTH_TOP_btb_top_1g25 := btb_top
SYNTH_RTL_btb_top_1g25 := $(IND_OFF_RTL)
SYNTH_SDC_DIR_btb_top_1g25 := constraints/btb_top_1g25
$(BUILD)/btb_top_1g25/synth/inputs.sha: $(IND_OFF_SRC)/patched

# The top places the grade's banks from the grade's routed bank.
GRADE_ABSTRACT_DIR := $(BUILD)/btb_bank_1g25/abstract
BLOCK_LEFS_btb_top_1g25 := $(GRADE_ABSTRACT_DIR)/btb_bank.lef
BLOCK_LIBS_btb_top_1g25 := $(GRADE_ABSTRACT_DIR)/btb_bank_slow.lib
BLOCK_FAST_LIBS_btb_top_1g25 := $(GRADE_ABSTRACT_DIR)/btb_bank_fast.lib
BLOCK_REPORTS_btb_top_1g25 := $(BUILD)/btb_bank_1g25/report/summary.txt
BLOCK_GDS_btb_top_1g25 := $(BUILD)/btb_bank_1g25/gds/btb_bank_1g25.gds

$(foreach level,$(GRADE_LEVELS),\
	$(eval $(call synth_level,$(level)))\
	$(eval $(call level_rules,$(level)))\
	$(eval $(call route_rules,$(level)))\
	$(eval $(call stitch_rules,$(level))))
$(eval $(call abstract_rules,btb_bank_1g25,btb_top_1g25))

.PHONY: place-1g25 route-1g25
place-1g25: $(foreach level,$(GRADE_LEVELS),report-$(level)) abstract-btb_bank_1g25
route-1g25: $(foreach level,$(GRADE_LEVELS),route-$(level)) abstract-btb_bank_1g25
