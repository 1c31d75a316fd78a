# Sign-off runs side by side

# Slots and cores
SIGNOFF_RUNS ?= 3
SIGNOFF_CORES ?= 5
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

# $(call signoff_command,NAME,SECONDS,COMMAND): COMMAND, or in a plan a wait of SECONDS that
# fails for the steps in SIGNOFF_PLAN_FAIL
signoff_command = $(if $(SIGNOFF_PLAN),sh -c 'sleep $$1; ! echo " $$2 " | grep -q " $$0 "' $(1) $(2) "$(SIGNOFF_PLAN_FAIL)",$(3))

# Runs and checks
# Banks come first in the list, so that they take the first slots, and the checks run one
# after another in a slot of their own.
.PHONY: signoff-steps signoff-checks
signoff-steps: $(call signoff_runs,$(filter $(SIGNOFF_BANKS),$(SIGNOFF_CONFIGS))) signoff-checks \
	$(call signoff_runs,$(filter-out $(SIGNOFF_BANKS),$(SIGNOFF_CONFIGS)))

define signoff_run_rule
.PHONY: signoff-$(1)
signoff-$(1): $(call signoff_runs,$(call signoff_bank,$(1)))
	@$$(call signoff_step,signoff-$(1),signoff $(1),$$(call signoff_command,$(1),$$(SIGNOFF_PLAN_SECONDS),$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_ARGS)))
endef

$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run_rule,$(config))))

signoff-checks:
	@for check in $(SIGNOFF_CHECKS); do \
		$(call signoff_step,$$check,$$check,$(call signoff_command,$$check,0,$(signoff_make) $$check)); \
	done

# Schedule
# The step log lists every step in the order of the lists, with a line for a step that never
# ran, and the target fails if any step did not exit 0.
define signoff_schedule
@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
@$(signoff_make) -j $(SIGNOFF_RUNS) signoff-steps SIGNOFF_LOG=$(SIGNOFF_LOG) SIGNOFF_PLAN=$(SIGNOFF_PLAN) || true
@{ for config in $(SIGNOFF_CONFIGS); do \
	cat $(SIGNOFF_STEPS)/signoff-$$config.txt 2>/dev/null || echo "signoff $$config did not run"; done; \
for check in $(SIGNOFF_CHECKS); do \
	cat $(SIGNOFF_STEPS)/$$check.txt 2>/dev/null || echo "$$check did not run"; done; } > $(SIGNOFF_LOG)
@cat $(SIGNOFF_LOG)
@! grep -qv " exit 0," $(SIGNOFF_LOG)
endef

# Plan
# The schedule with a wait of SIGNOFF_PLAN_SECONDS for each run and none for a check, in a
# folder of its own, shows the order of the steps and the course of a failure in seconds.
SIGNOFF_PLAN_SECONDS ?= 3
.PHONY: signoff-plan
signoff-plan: SIGNOFF_LOG = $(BUILD)/signoff_plan/steps.txt
signoff-plan: SIGNOFF_PLAN = 1
signoff-plan:
	$(signoff_schedule)
