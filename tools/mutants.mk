# Mutants of the sign-off draws, kept as patches: bench runs and equivalence proofs

MUTANT_DIR := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_BENCH_FILES := $(shell cat tb/btb_tb.f 2>/dev/null)
MUTANT_EQUIV_BUDGET_S ?= 3600

# Mutants that a bench run must catch, with the runs that do
MUTANT_CAUGHT := l0_entry15_data_clock
MUTANT_RUNS_l0_entry15_data_clock := test=review,seed=7

# Mutants to prove equivalent, with the levels they are compared at and the runs that come
# closest to showing them
MUTANT_EQUIV := l0_first0_target_bit23 maint_insert_way6
MUTANT_LEVELS_l0_first0_target_bit23 := btb_bank btb_top
MUTANT_LEVELS_maint_insert_way6 := btb_bank
MUTANT_RUNS_l0_first0_target_bit23 := test=review,seed=7 test=queue,seed=5
MUTANT_RUNS_maint_insert_way6 := test=queue,seed=5

# An equivalent rewrite of the select that l0_first0_target_bit23 changes, which the
# equivalence check must prove
MUTANT_EQUIV_CONTROL := l0_select_by_lookup@btb_bank

# Copy of the RTL with the patch applied
.PRECIOUS: $(MUTANT_DIR)/%/patched
$(MUTANT_DIR)/%/patched: $(MUTANT_CASES)/%.patch $(TOP_RTL)
	@rm -rf $(@D)/rtl && mkdir -p $(@D) && cp -r rtl $(@D)/rtl
	@patch -s -p1 --no-backup-if-mismatch -d $(@D) < $< || { echo "$*: the patch does not apply"; exit 1; }
	@touch $@

# Bench runs on the RTL and on the mutant
# A run passes with a zero exit, the bench's pass line and no failure. A run that started and
# did not pass caught the mutant. One that never started is an error and never a catch.
# $(call mutant_run,RTL_FOLDER,LOG), in a loop over $$run
define mutant_run
{ for file in $(TOP_RTL); do echo $(1)/$$file; done; for file in $(MUTANT_BENCH_FILES); do echo $$file; done; } > $(2).f; \
$(SIM) sim --threads $(THREADS) -f $(2).f --top btb_tb $$(echo "+$$run" | sed 's/,/ +/g') > $(2) 2>&1; \
if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2); then echo pass; \
elif grep -q "^test " $(2); then echo fail; \
else echo error; fi
endef

mutant-bench-%: $(MUTANT_DIR)/%/patched
	@[ -n "$(MUTANT_RUNS_$*)" ] || { echo "mutant-bench-$*: no runs listed"; exit 1; }
	@mkdir -p $(MUTANT_DIR)/$*/bench && : > $(MUTANT_DIR)/$*/bench.txt
	@for run in $(MUTANT_RUNS_$*); do \
		clean=$$($(call mutant_run,.,$(MUTANT_DIR)/$*/bench/$$run.clean.log)); \
		mutant=$$($(call mutant_run,$(MUTANT_DIR)/$*,$(MUTANT_DIR)/$*/bench/$$run.log)); \
		echo "$* $$run RTL $$clean mutant $$mutant" >> $(MUTANT_DIR)/$*/bench.txt; \
	done
	@cat $(MUTANT_DIR)/$*/bench.txt
	@! grep -q " error" $(MUTANT_DIR)/$*/bench.txt || { echo "mutant-bench-$*: a run did not start"; exit 1; }

# Every run must pass on the RTL, and one at least must catch each mutant.
.PHONY: mutant-bench
mutant-bench: $(foreach name,$(MUTANT_CAUGHT),mutant-bench-$(name))
	@for name in $(MUTANT_CAUGHT); do \
		if grep -q "RTL fail" $(MUTANT_DIR)/$$name/bench.txt; then echo "mutant-bench: a run of $$name fails on the RTL"; exit 1; fi; \
		if ! grep -q "mutant fail" $(MUTANT_DIR)/$$name/bench.txt; then echo "mutant-bench: $$name survives"; exit 1; fi; \
		echo "mutant-bench: $$name caught"; \
	done

# Equivalence
# The reference is the RTL as it stands and the candidate the mutated RTL, synthesized flat.
MUTANT_CLOCKS_btb_bank := clk
MUTANT_CLOCKS_btb_top := clk apb_clk

mutant-equiv-%: MUTANT_NAME = $(firstword $(subst @, ,$*))
mutant-equiv-%: MUTANT_LEVEL = $(lastword $(subst @, ,$*))
mutant-equiv-%:
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/$(MUTANT_NAME)/patched
	@SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" TCLSH="$(TCLSH)" THREADS=$(THREADS) LIBERTY="$(LIBERTY_SLOW)" \
		RTL="$(SYNTH_RTL_$(MUTANT_LEVEL))" CLOCKS="$(MUTANT_CLOCKS_$(MUTANT_LEVEL))" \
		BUDGET_S=$(MUTANT_EQUIV_BUDGET_S) MUTANT_DIR=$(MUTANT_DIR) \
		tools/mutant_equiv.sh $(MUTANT_NAME) $(MUTANT_LEVEL)

# Every level is tried, and a mutant is equivalent when one level proves it. Anything else,
# a run out of time or one that could not run among them, fails the target.
.PHONY: mutant-equiv
mutant-equiv:
	@mkdir -p $(MUTANT_DIR) && rm -f $(MUTANT_DIR)/equiv.txt.new
	@for name in $(MUTANT_EQUIV); do \
		proved=0; \
		for pair in $(foreach name,$(MUTANT_EQUIV),$(addprefix $(name)@,$(MUTANT_LEVELS_$(name)))); do \
			case $$pair in $$name@*) $(MAKE) --no-print-directory mutant-equiv-$$pair && proved=1;; esac; \
		done; \
		echo "mutant-equiv: $$name $$( [ $$proved -eq 1 ] && echo proved equivalent || echo not proved)" >> $(MUTANT_DIR)/equiv.txt.new; \
	done
	@mv $(MUTANT_DIR)/equiv.txt.new $(MUTANT_DIR)/equiv.txt && cat $(MUTANT_DIR)/equiv.txt
	@! grep -q "not proved" $(MUTANT_DIR)/equiv.txt

.PHONY: mutant-equiv-control
mutant-equiv-control: mutant-equiv-$(MUTANT_EQUIV_CONTROL)
