# Reset simulation, flat timing and equivalence of the 1.25 GHz grade

# Four-state reset of the routed netlists
# The benches in tb/reset are locked and keep their own 847 ps clock, and the cell models run
# without delays, so the period only paces the cycles and the grade's faster clock changes
# nothing here. The grade keeps its own copy of the models, so that its runs never write the
# 1.18 GHz files while those run.
GRADE_RESET_DIR := $(BUILD)/reset_1g25
RESET_NETLISTS_btb_bank_1g25 := $(GRADE_RESET_DIR)/netlist/btb_bank.v
RESET_NETLISTS_btb_top_1g25 := $(GRADE_RESET_DIR)/netlist/btb_bank.v $(GRADE_RESET_DIR)/netlist/btb_top.v

$(eval $(call reset_cells_rule,$(GRADE_RESET_DIR)))
$(eval $(call reset_netlist_rule,$(GRADE_RESET_DIR)/netlist/btb_bank.v,$(BUILD)/btb_bank_1g25/netlist/btb_bank_1g25.v))
$(eval $(call reset_netlist_rule,$(GRADE_RESET_DIR)/netlist/btb_top.v,$(BUILD)/btb_top_1g25/netlist/btb_top_1g25.v))

.PHONY: reset-sim-1g25 reset-sim-btb_bank_1g25 reset-sim-btb_top_1g25
reset-sim-1g25: reset-sim-btb_bank_1g25 reset-sim-btb_top_1g25

reset-sim-btb_bank_1g25: $(GRADE_RESET_DIR)/cells.v $(RESET_NETLISTS_btb_bank_1g25)
	$(call reset_sim_level,btb_bank_1g25,$(GRADE_RESET_DIR))

reset-sim-btb_top_1g25: $(GRADE_RESET_DIR)/cells.v $(RESET_NETLISTS_btb_top_1g25)
	$(call reset_sim_level,btb_top_1g25,$(GRADE_RESET_DIR))

# Flat timing of the grade's top with its four grade banks
$(eval $(call flat_rules,flat-timing-1g25,$(BUILD)/flat_1g25,$(BUILD)/btb_top_1g25/route/btb_top_1g25,$(BUILD)/btb_top_1g25/netlist/btb_top_1g25.v,constraints/btb_top_1g25,btb_bank_1g25))

# Equivalence of the routed netlists with the RTL, the top's with the patched copy
EQUIV_NETLIST_btb_bank_1g25 := $(BUILD)/btb_bank_1g25/netlist/btb_bank_1g25.v
EQUIV_NETLIST_btb_top_1g25 := $(BUILD)/btb_top_1g25/netlist/btb_top_1g25.v
$(foreach level,$(GRADE_LEVELS),$(eval $(call eqcheck_level,$(level))))
