# Sign-off runs side by side

# Build
# make signoff builds its prerequisites three at a time, the 1.18 GHz levels, the grade and the
# derivative side by side. Every stage keeps THREADS, so its results do not depend on what runs beside it.
SIGNOFF_BUILD_JOBS ?= 3
ifeq ($(MAKECMDGOALS),signoff)
MAKEFLAGS += -j$(SIGNOFF_BUILD_JOBS)
endif

# Runs and cores
# Runs with -j 3 on release 1.2's layouts peaked at 17.6 GB for btb_top_ind_off (8.2 GB in the
# sign-off process and three timing sessions of 3 GB) and 15.1 GB for btb_bank, summed over their
# processes, so three runs would not fit in 48 GB. Two run at once with seven cores each, and
# the checks take the last core. A run opens up to one timing session a core in its first
# minutes, six at most, which at -j 7 comes to about 26 GB, so runs start at least ten minutes
# apart to keep two such peaks from meeting.
SIGNOFF_RUNS ?= 2
SIGNOFF_CORES ?= 7
SIGNOFF_START_GAP_S ?= 600
SIGNOFF_STEPS = $(dir $(SIGNOFF_LOG))steps

# Bank of each top
# A top's levels check reads its bank's pass, so a top's run starts only once its bank's run
# has ended. It starts as well when the bank's run failed, and then fails at levels.
SIGNOFF_BANKS := btb_bank btb_bank_1g25
SIGNOFF_BANK_btb_top_1g25 := btb_bank_1g25
signoff_bank = $(if $(filter $(1),$(SIGNOFF_BANKS)),,$(filter $(or $(SIGNOFF_BANK_$(1)),btb_bank),$(SIGNOFF_CONFIGS)))
signoff_runs = $(addprefix signoff-,$(1))

# The makes below take the flags and variables of the make that starts them, but not its job
# slots, so that the schedule keeps its own count of runs and a check builds its prerequisites
# one at a time, as it does alone.
signoff_make = env MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory

# $(call signoff_step,FILE,LABEL,COMMAND)
# A shell command that runs COMMAND with its console in SIGNOFF_STEPS/FILE.log and writes the
# step's line to FILE.txt: its label, exit code, time and peak memory. Both are shown when the
# step ends. It never fails, so that the steps waiting for it still run.
signoff_step = echo "$(2) started at $$(date +%T)"; \
	python3 scripts/peak_memory.py $(SIGNOFF_STEPS)/$(1).usage -- $(3) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
	echo "$(2) exit $$?, $$(cat $(SIGNOFF_STEPS)/$(1).usage 2>/dev/null)" > $(SIGNOFF_STEPS)/$(1).txt; \
	cat $(SIGNOFF_STEPS)/$(1).log $(SIGNOFF_STEPS)/$(1).txt

# A run waits until the last run started SIGNOFF_START_GAP_S seconds ago.
signoff_start_gate = flock $(SIGNOFF_STEPS)/start.lock sh -c \
	'wait=$$(( $$(cat $$0 2>/dev/null || echo 0) + $$1 - $$(date +%s) )); [ $$wait -le 0 ] || sleep $$wait; date +%s > $$0' \
	$(SIGNOFF_STEPS)/start.time $(SIGNOFF_START_GAP_S)

# $(call signoff_command,NAME,SECONDS,COMMAND): COMMAND, or in a plan a wait of SECONDS that
# fails for the steps in SIGNOFF_PLAN_FAIL
signoff_command = $(if $(SIGNOFF_PLAN),sh -c 'sleep $$1; ! echo " $$2 " | grep -q " $$0 "' $(1) $(2) "$(SIGNOFF_PLAN_FAIL)",$(3))

# Runs
# Banks come first in the list, so that they take the first slots.
.PHONY: signoff-runs signoff-checks
signoff-runs: $(call signoff_runs,$(filter $(SIGNOFF_BANKS),$(SIGNOFF_CONFIGS)) $(filter-out $(SIGNOFF_BANKS),$(SIGNOFF_CONFIGS)))

define signoff_run_rule
.PHONY: signoff-$(1)
signoff-$(1): $(call signoff_runs,$(call signoff_bank,$(1)))
	@$$(signoff_start_gate)
	@$$(call signoff_step,signoff-$(1),signoff $(1),$$(call signoff_command,$(1),$$(SIGNOFF_PLAN_SECONDS),$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_ARGS)))
endef

$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run_rule,$(config))))

# Checks, one after another
signoff-checks:
	@for check in $(SIGNOFF_CHECKS); do \
		$(call signoff_step,$$check,$$check,$(call signoff_command,$$check,0,$(signoff_make) $$check)); \
	done

# Schedule
# The checks start beside the runs. The step log lists every step in the order of the lists,
# with a line for a step that never ran, and the target fails if any step did not exit 0.
signoff_settings = SIGNOFF_LOG=$(SIGNOFF_LOG) SIGNOFF_PLAN=$(SIGNOFF_PLAN) SIGNOFF_START_GAP_S=$(SIGNOFF_START_GAP_S)
define signoff_schedule
@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
@$(signoff_make) signoff-checks $(signoff_settings) & checks=$$!; \
	$(signoff_make) -j $(SIGNOFF_RUNS) signoff-runs $(signoff_settings); \
	wait $$checks; true
@{ for config in $(SIGNOFF_CONFIGS); do \
	cat $(SIGNOFF_STEPS)/signoff-$$config.txt 2>/dev/null || echo "signoff $$config did not run"; done; \
for check in $(SIGNOFF_CHECKS); do \
	cat $(SIGNOFF_STEPS)/$$check.txt 2>/dev/null || echo "$$check did not run"; done; } > $(SIGNOFF_LOG)
@cat $(SIGNOFF_LOG)
@! grep -qv " exit 0," $(SIGNOFF_LOG)
endef

# Plan
# The schedule with a wait of SIGNOFF_PLAN_SECONDS for each run, none for a check and a start
# gap of one second, in a folder of its own, shows the order of the steps and the course of a
# failure in seconds.
SIGNOFF_PLAN_SECONDS ?= 3
.PHONY: signoff-plan
signoff-plan: SIGNOFF_LOG = $(BUILD)/signoff_plan/steps.txt
signoff-plan: SIGNOFF_PLAN = 1
signoff-plan: SIGNOFF_START_GAP_S = 1
signoff-plan:
	$(signoff_schedule)
