# Four-state reset simulation of the routed netlists

RESET_DIR := $(BUILD)/reset
RESET_SIM_OPTIONS := -nospecify --timescale 1ns/1ps --threads $(THREADS)
RESET_SRAM_MODEL := tb/models/fakeram_256x128.sv
RESET_NETLISTS_btb_bank := $(RESET_DIR)/netlist/btb_bank.v
RESET_NETLISTS_btb_top := $(RESET_DIR)/netlist/btb_bank.v $(RESET_DIR)/netlist/btb_top.v

# Cell models
# The kit has Verilog views of its RVT cells only, so the run-time copy repeats each file under
# the LVT and SLVT names. The ICG is the kit's own model here, not the RTL benches' stand-in.
RESET_CELL_SOURCES := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# $(call reset_cells_rule,FOLDER)
define reset_cells_rule
$(1)/cells.v: $(RESET_CELL_SOURCES) tools/reset_sim.mk
	@mkdir -p $$(@D)
	@if [ -z "$(RESET_CELL_SOURCES)" ]; then echo "no cell models under $(ASAP7_DIR)/verilog/stdcell"; exit 1; fi
	@for vt in R L SL; do \
		for file in $(RESET_CELL_SOURCES); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$$$vt/g" $$$$file || exit 1; done; \
	done > $$@.new && mv $$@.new $$@
endef

$(eval $(call reset_cells_rule,$(RESET_DIR)))

# Netlists without filler cells, which have neither ports nor a model
# $(call reset_netlist_rule,COPY,NETLIST)
define reset_netlist_rule
$(1): $(2)
	@mkdir -p $$(@D)
	@grep -v '^ *FILLER' $$< > $$@.new && mv $$@.new $$@
endef

$(eval $(call reset_netlist_rule,$(RESET_DIR)/netlist/btb_bank.v,$(BUILD)/btb_bank/netlist/btb_bank.v))
$(eval $(call reset_netlist_rule,$(RESET_DIR)/netlist/btb_top.v,$(BUILD)/btb_top/netlist/btb_top.v))

# $(call reset_sim_run,LEVEL,NETLISTS,FOLDER,CELLS)
# A level of another speed grade runs the bench of its design.
define reset_sim_run
@mkdir -p $(3)
@echo "$(1): four-state reset simulation of $(2)"
@start=$$(date +%s); \
$(SIM) sim $(RESET_SIM_OPTIONS) -v $(4) $(2) $(RESET_SRAM_MODEL) tb/reset/$(call design_of,$(1))_reset_tb.sv \
	--top $(call design_of,$(1))_reset_tb > $(3)/sim.log 2>&1; \
echo "$(1): exit $$? after $$(( $$(date +%s) - start )) s" > $(3)/status.txt
@cat $(3)/status.txt
endef

# $(call reset_sim_level,LEVEL,ROOT)
# The run goes to ROOT/LEVEL with the cell models in ROOT. Only a zero exit together with the
# bench's pass line counts as a pass.
define reset_sim_level
$(call reset_sim_run,$(1),$(RESET_NETLISTS_$(1)),$(2)/$(1),$(2)/cells.v)
@grep -E "^(UNKNOWN|WRONG|  )" $(2)/$(1)/sim.log | head -n 40 || true
@if grep -q "exit 0 " $(2)/$(1)/status.txt && grep -q "^RESET PASS $(call design_of,$(1))" $(2)/$(1)/sim.log; then \
	grep "^RESET PASS" $(2)/$(1)/sim.log; \
else \
	tail -n 20 $(2)/$(1)/sim.log; echo "reset-sim-$(1): failed"; exit 1; \
fi
endef

.PHONY: reset-sim reset-sim-btb_bank reset-sim-btb_top reset-sim-bad

reset-sim: reset-sim-btb_bank reset-sim-btb_top

reset-sim-btb_bank: $(RESET_DIR)/cells.v $(RESET_NETLISTS_btb_bank)
	$(call reset_sim_level,btb_bank,$(RESET_DIR))

reset-sim-btb_top: $(RESET_DIR)/cells.v $(RESET_NETLISTS_btb_top)
	$(call reset_sim_level,btb_top,$(RESET_DIR))

# Bad input: the bank with the D pin of its res_hit register left open must fail on res_hit
RESET_BAD_REGISTER := u_merge.res_hit
RESET_BAD_OUTPUT := res_hit

reset-sim-bad: $(RESET_DIR)/cells.v $(RESET_NETLISTS_btb_bank)
	@mkdir -p $(RESET_DIR)/bad
	@$(TCLSH) tests/cases/reset/open_d_pin.tcl $(RESET_NETLISTS_btb_bank) $(RESET_DIR)/bad/btb_bank.v $(RESET_BAD_REGISTER)
	$(call reset_sim_run,btb_bank,$(RESET_DIR)/bad/btb_bank.v,$(RESET_DIR)/bad,$(RESET_DIR)/cells.v)
	@if grep -q "exit 0 " $(RESET_DIR)/bad/status.txt || grep -q "^RESET PASS" $(RESET_DIR)/bad/sim.log; then \
		echo "reset-sim-bad: the check passed a netlist with an open register input"; exit 1; \
	elif ! grep -q "RESET FAIL btb_bank" $(RESET_DIR)/bad/sim.log \
		|| ! grep -q "^  $(RESET_BAD_OUTPUT) unknown" $(RESET_DIR)/bad/sim.log; then \
		tail -n 20 $(RESET_DIR)/bad/sim.log; echo "reset-sim-bad: the check failed for another reason"; exit 1; \
	else \
		grep -E "^  $(RESET_BAD_OUTPUT) unknown|RESET FAIL" $(RESET_DIR)/bad/sim.log; \
		echo "reset-sim-bad: the check fails the bad netlist, as it should"; \
	fi
