# Equivalence of the ECO revision's routed netlist with the base's
# Registers are paired by name and the banks and SRAMs are compared at their pins, in every mode
# with no input held. The bad case swaps one gate of the candidate, which must be refused.
EQUIV_ECO_DIR := $(BUILD)/btb_top_eco/eqcheck
EQUIV_ECO_LIBS := $(LIBERTY_SLOW) $(CURDIR)/$(BUILD)/btb_bank/abstract/btb_bank_slow.lib

# $(call equiv_eco,CANDIDATE,FOLDER)
define equiv_eco
@rm -rf $(2) && mkdir -p $(2)/in
@cp $(BUILD)/btb_top/netlist/btb_top.v $(2)/in/golden.v
@cp $(1) $(2)/in/candidate.v
@cd "$$(realpath $(2))" && $(EQCHECK) in/golden.v in/candidate.v --top btb_top $(addprefix --lib ,$(EQUIV_ECO_LIBS)) \
	--paired --clock clk --clock apb_clk --threads $(THREADS) --wall $(EQCHECK_BUDGET_S) \
	--report report.json --log detail.log > eqcheck.log 2>&1
endef

.PHONY: equiv-eco equiv-eco-bad
equiv-eco: $(BUILD)/btb_top/netlist/btb_top.v $(BUILD)/btb_top_eco/netlist/btb_top.v
	@echo "btb_top eco: equivalence of the ECO netlist with the base's routed netlist"
	$(call equiv_eco,$(BUILD)/btb_top_eco/netlist/btb_top.v,$(EQUIV_ECO_DIR)); \
		status=$$?; tail -n 5 $(CURDIR)/$(EQUIV_ECO_DIR)/eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "equiv-eco: no proof (exit $$status)"; exit 1; fi

equiv-eco-bad: $(BUILD)/btb_top/netlist/btb_top.v $(BUILD)/btb_top_eco/netlist/btb_top.v
	@mkdir -p $(BUILD)/tests/eco
	@sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(BUILD)/btb_top_eco/netlist/btb_top.v > $(BUILD)/tests/eco/candidate_bad.v
	@cmp -s $(BUILD)/tests/eco/candidate_bad.v $(BUILD)/btb_top_eco/netlist/btb_top.v && { echo "equiv-eco-bad: no gate to swap"; exit 1; } || true
	$(call equiv_eco,$(BUILD)/tests/eco/candidate_bad.v,$(BUILD)/tests/eco/eqcheck); \
		status=$$?; tail -n 3 $(CURDIR)/$(BUILD)/tests/eco/eqcheck/eqcheck.log; \
		if [ $$status -eq 1 ]; then echo "equiv-eco refuses the bad case, as it should"; else echo "equiv-eco-bad: exit $$status, 1 wanted"; exit 1; fi
