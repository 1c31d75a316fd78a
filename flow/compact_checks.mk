# Checks of the compact derivative of the top

COMPACT_DIR := $(BUILD)/btb_top_compact

# Floorplan, routing and slack
# The derivative has limits of its own, so the floorplan check is told the level and not only
# the design. As for the grade, the slack summary names the design, so an open item of the
# derivative would share its row in signoff/pending with the base (btb_top-setup).
compact_floorplan_check = LEVEL=btb_top_compact $(call floorplan_check,btb_top_compact,$(1))

.PHONY: check-floorplan-compact check-floorplan-route-compact check-route-compact check-slack-compact
check-floorplan-compact: $(COMPACT_DIR)/place/btb_top_compact.def
	@$(call compact_floorplan_check,$<)

check-floorplan-route-compact: $(COMPACT_DIR)/route/btb_top_compact.def
	@$(call compact_floorplan_check,$<)

check-route-compact: $(COMPACT_DIR)/route/btb_top_compact.odb
	@$(TCLSH) scripts/check_route.tcl $(COMPACT_DIR)

check-slack-compact: $(COMPACT_DIR)/$(SLACK_STAGE)/btb_top_compact.odb
	@$(TCLSH) scripts/check_slack.tcl signoff/pending $(COMPACT_DIR)/$(SLACK_STAGE)/summary.txt

# A derivative with 36 um between its bank rows must fail on the channels. The north banks then
# cover the strip's rows and cells, so it fails on the keep-outs too, and on nothing else.
COMPACT_FLOORPLAN_CASE := $(BUILD)/tests/floorplan_compact

.PHONY: check-floorplan-compact-bad
check-floorplan-compact-bad: $(COMPACT_DIR)/place/btb_top_compact.def
	@mkdir -p $(COMPACT_FLOORPLAN_CASE)
	@DESIGN_NAME=btb_top $(LEVEL_ENV_btb_top_compact) ROW_CHANNEL=36 DEF_FILE=$< OUT_DEF=$(COMPACT_FLOORPLAN_CASE)/bad.def \
	ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top_compact)" $(OPENROAD) -no_splash -threads $(THREADS) -exit tests/cases/floorplan/raise_north_row.tcl \
	> $(COMPACT_FLOORPLAN_CASE)/break.log 2>&1 || { tail -n 20 $(COMPACT_FLOORPLAN_CASE)/break.log; exit 1; }
	@grep "moved up" $(COMPACT_FLOORPLAN_CASE)/break.log
	@if $(call compact_floorplan_check,$(COMPACT_FLOORPLAN_CASE)/bad.def) > $(COMPACT_FLOORPLAN_CASE)/check.log 2>&1; then \
	echo "floorplan check passed a derivative with 36 um between its bank rows"; exit 1; fi
	@grep "^FAIL" $(COMPACT_FLOORPLAN_CASE)/check.log | cut -c 1-200
	@grep -q "^FAIL channels: .*36.000 um between them" $(COMPACT_FLOORPLAN_CASE)/check.log \
	|| { echo "the channel between the rows was not failed"; exit 1; }
	@grep "^FAIL" $(COMPACT_FLOORPLAN_CASE)/check.log | cut -d " " -f 2 | tr -d : | sort > $(COMPACT_FLOORPLAN_CASE)/faults.txt
	@sort tests/cases/floorplan/expected_compact_faults.txt | diff - $(COMPACT_FLOORPLAN_CASE)/faults.txt \
	|| { echo "the check failed other items than tests/cases/floorplan/expected_compact_faults.txt lists"; exit 1; }
	@echo "floorplan check fails the derivative with 36 um between its bank rows, as it should"

# Scan shift
# Every chain through the top's ports, with the 1.18 GHz bank's routed netlist in each bank
SCAN_NETLIST_btb_top_compact ?= $(COMPACT_DIR)/netlist/btb_top_compact.v

.PHONY: check-scan-compact
check-scan-compact: $(SCAN_NETLIST_btb_bank) $(SCAN_NETLIST_btb_top_compact) $(call scan_report,btb_bank) $(call scan_report,btb_top_compact)
	@echo "btb_top_compact: scan shift of $(SCAN_NETLIST_btb_top_compact) with the bank's in each bank"
	@$(call scan_shift,btb_top_compact,$(SCAN_NETLIST_btb_top_compact),$(COMPACT_DIR)/scan_shift,$(SCAN_NETLIST_btb_bank))

# Spare coverage against the top's plan
# The plan is the top's, with its own logic-only clusters (flow/compact.mk).
.PHONY: check-spares-compact
check-spares-compact: $(COMPACT_DIR)/route/btb_top_compact.def $(BLOCK_LEFS_btb_top_compact)
	@$(call spares_check,btb_top_compact,$<)

# All checks
# Each check runs even when one before it failed, and the target names those that failed.
COMPACT_CHECKS := check-floorplan-route-compact check-route-compact check-slack-compact \
	check-scan-compact check-spares-compact reset-sim-compact flat-timing-compact equiv-btb_top_compact

.PHONY: check-compact
check-compact:
	@failed=""; for check in $(COMPACT_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-compact failed:$$failed"; exit 1; fi; \
	echo "check-compact passed: $(words $(COMPACT_CHECKS)) checks"

# Hand-off views
# The derivative's top with the 1.18 GHz bank's views, and the derivative's mode files
HANDOFF_TOP_LEVEL_compact := btb_top_compact
HANDOFF_ODB_compact := $(BUILD)/btb_top_compact/route/btb_top_compact.odb
HANDOFF_GDS_compact := $(BUILD)/btb_top_compact/gds/btb_top_compact.gds
HANDOFF_SDC_DIR_compact := constraints/btb_top_compact
$(eval $(call handoff_revision,compact))

handoff: route-compact handoff-compact
