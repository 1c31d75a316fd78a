# Compact derivative of the top
# The top with the IND_OFF patch, synthesized with the rest and laid out in an outline of two
# bank rows, around four copies of the 1.18 GHz routed bank, whose views it reads as they are.
# Clocks and budgets are the base's.

DESIGN_btb_top_compact := btb_top
LEVEL_ENV_btb_top_compact := REVISION=compact
LEVEL_FILES_btb_top_compact := flow/btb_top_compact.tcl
NETLIST_btb_top_compact := $(BUILD)/btb_top_compact/synth/netlist.v
SDC_btb_top_compact := constraints/btb_top_compact/flow.sdc

# Synthesis of the patched copy
SYNTH_TOP_btb_top_compact := btb_top
SYNTH_RTL_btb_top_compact := $(IND_OFF_RTL)
SYNTH_SDC_DIR_btb_top_compact := constraints/btb_top_compact
$(BUILD)/btb_top_compact/synth/inputs.sha: $(IND_OFF_SRC)/patched

# The 1.18 GHz bank's views
BLOCK_LEFS_btb_top_compact := $(BLOCK_LEFS_btb_top)
BLOCK_LIBS_btb_top_compact := $(BLOCK_LIBS_btb_top)
BLOCK_FAST_LIBS_btb_top_compact := $(BLOCK_FAST_LIBS_btb_top)
BLOCK_REPORTS_btb_top_compact := $(BLOCK_REPORTS_btb_top)
BLOCK_GDS_btb_top_compact := $(BLOCK_GDS_btb_top)

$(eval $(call synth_level,btb_top_compact))
$(eval $(call level_rules,btb_top_compact))
$(eval $(call route_rules,btb_top_compact))
$(eval $(call stitch_rules,btb_top_compact))

.PHONY: place-compact route-compact
place-compact: report-btb_bank report-btb_top_compact abstract-btb_bank
route-compact: route-btb_top_compact abstract-btb_bank

# Spare plan: the top's, with the four clusters east of the hub holding logic only
$(foreach figure,CLUSTERS DISTANCE AREA_SHARE CELL_SHARE MIX,$(eval SPARE_$(figure)_btb_top_compact := $(SPARE_$(figure)_btb_top)))
SPARE_LOGIC_ONLY_btb_top_compact := e0 e1 e2 e3
