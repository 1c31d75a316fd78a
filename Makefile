# Lowland-BTB implementation

BUILD ?= build
LEVELS := btb_bank btb_top
THREADS ?= 4

.PHONY: all FORCE
all: place

# content stamps
# $(call stamp_rule,STAMP,FILES) writes STAMP only when the files' content changes, so a
# stage reruns on a changed input and not on a newer date. Each make writes the new sum to a
# file of its own, named by the shell's process, and renames it into place, since CI runs
# makes side by side that evaluate the same stamps.
define stamp_rule
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@cat $(2) | sha256sum > $$@.$$$$$$$$.new && \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef

# btb_bank.f lists the partition with the wrappers it uses; btb_top.f lists only the top's
# own modules, so the whole block is both lists in order.
BANK_RTL := $(shell cat rtl/btb_bank.f 2>/dev/null)
TOP_OWN_RTL := $(shell cat rtl/btb_top.f 2>/dev/null)
TOP_RTL := $(BANK_RTL) $(TOP_OWN_RTL)

include tools/tools.mk
include tools/flat_timing.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_metal.mk
include flow/spares.mk
include tools/eco_equiv.mk
include tools/ind_off.mk
include flow/grade.mk
include flow/compact.mk
include flow/pictures_compact.mk
include flow/grade_checks.mk
include tools/grade_checks.mk
include flow/compact_checks.mk
include tools/compact_checks.mk

# IND_OFF in metal on both revisions, with the flow's slack of each result
.PHONY: eco-ind-off check-eco-metal-bad check-slack-ind-off
eco-ind-off: $(call eco_metal_outputs,$(ECO_METAL_BASE_DIR)) $(call eco_metal_outputs,$(ECO_METAL_ECO_DIR))
check-eco-metal-bad: $(ECO_METAL_BAD_DIR)/refused.txt
check-slack-ind-off: $(ECO_METAL_BASE_DIR)/eco/btb_top.odb $(ECO_METAL_ECO_DIR)/eco/btb_top.odb
	@$(TCLSH) scripts/check_slack.tcl signoff/pending $(ECO_METAL_BASE_DIR)/eco/summary.txt $(ECO_METAL_ECO_DIR)/eco/summary.txt

# Sign-off
# Every level from the RTL to GDS, the I/O ECO revision on the base, IND_OFF in metal on both,
# the patched copy of the RTL and its synthesis, the 1.25 GHz grade, the compact derivative, and
# the hand-off views of the two shipping results, the grade and the derivative, then the sign-off command for each configuration
# and the project's own checks, side by side as flow/signoff.mk schedules them. Each step runs
# even when another failed, and the target fails at the end if any did.
SIGNOFF := signoff
SIGNOFF_CONFIGS := btb_bank btb_top btb_top_eco btb_top_ind_off btb_top_eco_ind_off btb_bank_1g25 btb_top_1g25 btb_top_compact
SIGNOFF_CHECKS := check-floorplan-route check-route check-slack check-scan reset-sim flat-timing \
	check-spares check-eco-share check-floorplan-eco check-slack-eco equiv-eco flat-timing-eco \
	flat-timing-ind-off flat-timing-eco-ind-off sim-ind-off equiv-btb_top_ind_off equiv-ind-off-metal check-slack-ind-off \
	$(GRADE_CHECKS) $(COMPACT_CHECKS)
SIGNOFF_LOG := $(BUILD)/signoff/steps.txt
include flow/signoff.mk

.PHONY: signoff
signoff: route eco eco-ind-off route-1g25 route-compact handoff handoff-1g25 netlist-btb_top synth-btb_top_ind_off
	$(signoff_schedule)
