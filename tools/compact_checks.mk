# Reset simulation, flat timing and equivalence of the compact derivative of the top

# Four-state reset of the routed netlists
# The top runs with the 1.18 GHz bank's routed netlist in each bank, from a copy of the cell
# models of its own, so that its runs never write the files of the other levels' runs.
COMPACT_RESET_DIR := $(BUILD)/reset_compact
RESET_NETLISTS_btb_top_compact := $(COMPACT_RESET_DIR)/netlist/btb_bank.v $(COMPACT_RESET_DIR)/netlist/btb_top.v

$(eval $(call reset_cells_rule,$(COMPACT_RESET_DIR)))
$(eval $(call reset_netlist_rule,$(COMPACT_RESET_DIR)/netlist/btb_bank.v,$(BUILD)/btb_bank/netlist/btb_bank.v))
$(eval $(call reset_netlist_rule,$(COMPACT_RESET_DIR)/netlist/btb_top.v,$(BUILD)/btb_top_compact/netlist/btb_top_compact.v))

.PHONY: reset-sim-compact reset-sim-btb_top_compact
reset-sim-compact: reset-sim-btb_top_compact

reset-sim-btb_top_compact: $(COMPACT_RESET_DIR)/cells.v $(RESET_NETLISTS_btb_top_compact)
	$(call reset_sim_level,btb_top_compact,$(COMPACT_RESET_DIR))

# Flat timing with four copies of the 1.18 GHz bank
$(eval $(call flat_rules,flat-timing-compact,$(BUILD)/flat_compact,$(BUILD)/btb_top_compact/route/btb_top_compact,$(BUILD)/btb_top_compact/netlist/btb_top_compact.v,constraints/btb_top_compact,btb_bank))

# Equivalence of the routed netlist with the patched RTL
EQUIV_NETLIST_btb_top_compact := $(BUILD)/btb_top_compact/netlist/btb_top_compact.v
$(eval $(call eqcheck_level,btb_top_compact))
