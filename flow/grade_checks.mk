# Checks and hand-off views of the 1.25 GHz grade

# Floorplan, routing and slack
# Both levels are checked even when the bank fails. The bank's utilization is judged on the
# routed layout, and on the placed one it falls short by the clock tree and the hold buffers,
# as at 1.18 GHz, so check-1g25 runs the routed check alone.
.PHONY: check-floorplan-1g25 check-floorplan-route-1g25 check-route-1g25 check-slack-1g25
check-floorplan-1g25: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/place/$(level).def)
	@status=0; $(foreach level,$(GRADE_LEVELS),$(call floorplan_check,$(level),$(BUILD)/$(level)/place/$(level).def) || status=1;) \
	exit $$status

check-floorplan-route-1g25: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/route/$(level).def)
	@status=0; $(foreach level,$(GRADE_LEVELS),$(call floorplan_check,$(level),$(BUILD)/$(level)/route/$(level).def) || status=1;) \
	exit $$status

check-route-1g25: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/route/$(level).odb)
	@$(TCLSH) scripts/check_route.tcl $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level))

# A summary names its design, not its level, so an open item of the grade would take the same
# row in signoff/pending as the 1.18 GHz level's (btb_top-setup, for example).
check-slack-1g25: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/$(SLACK_STAGE)/$(level).odb)
	@$(TCLSH) scripts/check_slack.tcl signoff/pending $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/$(SLACK_STAGE)/summary.txt)

# Scan shift
# Every chain of the routed netlists, the top with the grade's bank netlist in each bank
SCAN_NETLIST_btb_bank_1g25 ?= $(BUILD)/btb_bank_1g25/netlist/btb_bank_1g25.v
SCAN_NETLIST_btb_top_1g25 ?= $(BUILD)/btb_top_1g25/netlist/btb_top_1g25.v

.PHONY: check-scan-1g25
check-scan-1g25: $(SCAN_NETLIST_btb_bank_1g25) $(SCAN_NETLIST_btb_top_1g25) $(foreach level,$(GRADE_LEVELS),$(call scan_report,$(level)))
	@echo "btb_bank_1g25: scan shift of $(SCAN_NETLIST_btb_bank_1g25)"
	@$(call scan_shift,btb_bank_1g25,$(SCAN_NETLIST_btb_bank_1g25),$(BUILD)/btb_bank_1g25/scan_shift)
	@echo "btb_top_1g25: scan shift of $(SCAN_NETLIST_btb_top_1g25) with the bank's in each bank"
	@$(call scan_shift,btb_top_1g25,$(SCAN_NETLIST_btb_top_1g25),$(BUILD)/btb_top_1g25/scan_shift,$(SCAN_NETLIST_btb_bank_1g25),btb_bank_1g25)

# Spare coverage against the design's own plan
.PHONY: check-spares-1g25
check-spares-1g25: $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/route/$(level).def) $(BLOCK_LEFS_btb_top_1g25)
	@status=0; $(foreach level,$(GRADE_LEVELS),$(call spares_check,$(level),$(BUILD)/$(level)/route/$(level).def) || status=1;) \
	exit $$status

# All checks
# Each check runs even when one before it failed, and the target names those that failed.
GRADE_CHECKS := check-floorplan-route-1g25 check-route-1g25 check-slack-1g25 \
	check-scan-1g25 check-spares-1g25 reset-sim-1g25 flat-timing-1g25 equiv-btb_bank_1g25 equiv-btb_top_1g25

.PHONY: check-1g25
check-1g25:
	@failed=""; for check in $(GRADE_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-1g25 failed:$$failed"; exit 1; fi; \
	echo "check-1g25 passed: $(words $(GRADE_CHECKS)) checks"

# Hand-off views
# The top's views come from the grade's top and the bank's from the grade's bank, with the
# bank's shift mode from the design's folder.
HANDOFF_TOP_LEVEL_1g25 := btb_top_1g25
HANDOFF_BANK_LEVEL_1g25 := btb_bank_1g25
HANDOFF_ODB_1g25 := $(BUILD)/btb_top_1g25/route/btb_top_1g25.odb
HANDOFF_GDS_1g25 := $(BUILD)/btb_top_1g25/gds/btb_top_1g25.gds
HANDOFF_SDC_DIR_1g25 := constraints/btb_top_1g25
$(eval $(call handoff_revision,1g25))

handoff: route-1g25 handoff-1g25
