# Scan chains: stitching checks and the shift simulation

# The relays and spares are placed and the chains stitched inside the placement stage, so their
# scripts are among its inputs.
scan_report = $(BUILD)/$(1)/place/scan_chains.rpt

define stitch_rules
$(call stamp_rule,$(BUILD)/$(1)/stamps/stitch,flow/spares.tcl flow/stitch.tcl flow/relays.tcl)
$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/stamps/stitch
$(call scan_report,$(1)): $(BUILD)/$(1)/place/$(1).odb ;
endef

$(foreach level,$(LEVELS),$(eval $(call stitch_rules,$(level))))

# Shift simulation
# The placed netlists by default; a later stage's netlist can be named instead. The top runs
# with the bank's netlist in each bank, so every chain is shifted through the top's ports.
VERILATOR ?= verilator
SCAN_NETLIST_btb_bank ?= $(BUILD)/btb_bank/netlist/btb_bank.v
SCAN_NETLIST_btb_top ?= $(BUILD)/btb_top/netlist/btb_top.v
SCAN_TIMEOUT_S ?= 600

# $(call scan_shift,LEVEL,NETLIST,OUT[,BANK_NETLIST[,BANK_LEVEL]])
# The simulation knows a level by its design. The bank's stitch report is BANK_LEVEL's, the
# 1.18 GHz bank's by default.
scan_shift = VERILATOR=$(VERILATOR) $(TCLSH) scripts/scan_shift/run.tcl -level $(call design_of,$(1)) -netlist $(2) \
	-report $(call scan_report,$(1)) -cells $(PLATFORM_DIR)/verilog/stdcell -out $(3) \
	-threads $(THREADS) -timeout $(SCAN_TIMEOUT_S) \
	$(if $(4),-block-netlist $(4) -block-report $(call scan_report,$(or $(5),btb_bank)))

.PHONY: check-scan
check-scan: $(SCAN_NETLIST_btb_bank) $(SCAN_NETLIST_btb_top) $(foreach level,$(LEVELS),$(call scan_report,$(level)))
	@$(call scan_shift,btb_bank,$(SCAN_NETLIST_btb_bank),$(BUILD)/btb_bank/scan_shift)
	@$(call scan_shift,btb_top,$(SCAN_NETLIST_btb_top),$(BUILD)/btb_top/scan_shift,$(SCAN_NETLIST_btb_bank))

# A bank netlist with chain 5 cut in the middle must fail, on that chain alone.
SCAN_CASE := $(BUILD)/tests/scan

.PHONY: check-scan-bad
check-scan-bad: $(BUILD)/btb_bank/place/btb_bank.odb $(call scan_report,btb_bank)
	@mkdir -p $(SCAN_CASE)
	@DESIGN_NAME=btb_bank IN_DB=$< OUT_NETLIST=$(SCAN_CASE)/btb_bank_broken.v BROKEN_CHAIN=5 \
	$(PNR) -threads $(THREADS) -exit tests/cases/scan/break_chain.tcl > $(SCAN_CASE)/break.log 2>&1 \
	|| { tail -n 20 $(SCAN_CASE)/break.log; exit 1; }
	@grep "^Chain" $(SCAN_CASE)/break.log
	@if $(call scan_shift,btb_bank,$(SCAN_CASE)/btb_bank_broken.v,$(SCAN_CASE)/scan_shift) > $(SCAN_CASE)/check.log 2>&1; then \
	echo "scan check passed a broken chain"; exit 1; fi
	@grep FAIL $(SCAN_CASE)/check.log
	@grep -q "^FAIL chain 5: clk, 0 flops shifted" $(SCAN_CASE)/check.log || { echo "chain 5 not failed"; exit 1; }
	@test $$(grep -c "^FAIL chain" $(SCAN_CASE)/check.log) -eq 1 || { echo "other chains failed too"; exit 1; }
	@test $$(grep -c "^PASS chain" $(SCAN_CASE)/check.log) -eq 7 || { echo "other chains not shown passing"; exit 1; }
	@echo "scan check failed the broken chain as expected"
