# Mutants of the sign-off draws, kept as patches: bench runs and equivalence proofs

MUTANT_DIR := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_BENCH_FILES := $(shell cat tb/btb_tb.f 2>/dev/null)
MUTANT_EQUIV_BUDGET_S ?= 3600

# Mutants that a bench run must catch, with the runs that do
# clear_row_bit2 was drawn on the 1.25 GHz grade's top. Its second run is the same without the
# random start, which passes on it at that period.
MUTANT_CAUGHT := l0_entry15_data_clock clear_row_bit2
MUTANT_RUNS_l0_entry15_data_clock := test=review,seed=7
MUTANT_RUNS_clear_row_bit2 := test=reset,seed=3,sram_random,period_ns=0.8 test=reset,seed=3,period_ns=0.8

# Mutants that no bench run can catch, each with the proofs that show it, and the runs that
# come closest. A proof is a rewrite compared with the RTL in a view (below): the mutant
# itself, or an equivalent rewrite that a step of the argument needs.
MUTANT_EQUIV := l0_first0_target_bit23 maint_insert_way6
MUTANT_PROOFS_l0_first0_target_bit23 := l0_first0_target_bit23@bank_early_cleared \
	select_early_masked@top_bank_boxed
MUTANT_PROOFS_maint_insert_way6 := maint_insert_way6@bank_type0_written_as_zero \
	main_type0_read_as_zero@bank_type0_as_zero
MUTANT_RUNS_l0_first0_target_bit23 := test=review,seed=7 test=queue,seed=5
MUTANT_RUNS_maint_insert_way6 := test=queue,seed=5

# Comparisons that must end in a difference: the mutants without a view's mask, and the top's
# rewrite with each bank's early data masked by another bank's hit
MUTANT_REFUSED := l0_first0_target_bit23@btb_bank maint_insert_way6@btb_bank \
	select_early_masked_wrong_hit@top_bank_boxed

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

# Views of the equivalence check
# The reference is the RTL as it stands and the candidate the rewritten RTL, synthesized flat
# unless a view keeps blocks as boxes. A view's files go to both sides: a wrapper that becomes
# the top, or a module that replaces the RTL's own of the same name.
# A view's patches are applied to both sides, after the mutant's.
#   btb_bank, btb_top            the level as it stands
#   bank_early_masked            the bank in a wrapper that gives early_target as 0 while
#                                early_hit is 0; the check finds no relation between the
#                                registers there, so no proof uses it
#   bank_early_cleared           the bank with the L0's early type and target registers taking
#                                0 in a cycle without a hit
#   bank_type0_written_as_zero   the bank with each main-table way of type 0 written to its
#                                SRAM as 0
#   bank_type0_as_zero           the same, with a way of type 0 also held as 0 and not stale
#                                in the rows of a maintenance read, so that reading it as 0
#                                leaves every register as it is
#   top_bank_boxed               the top with the banks as boxes, compared at their pins
MUTANT_VIEW_LEVEL_btb_bank := btb_bank
MUTANT_VIEW_LEVEL_btb_top := btb_top
MUTANT_VIEW_LEVEL_bank_early_masked := btb_bank
MUTANT_VIEW_TOP_bank_early_masked := btb_bank_early_masked
MUTANT_VIEW_FILES_bank_early_masked := $(MUTANT_CASES)/btb_bank_early_masked.sv
MUTANT_VIEW_LEVEL_bank_early_cleared := btb_bank
MUTANT_VIEW_PATCHES_bank_early_cleared := $(MUTANT_CASES)/l0_early_cleared_without_hit.patch
MUTANT_VIEW_LEVEL_bank_type0_written_as_zero := btb_bank
MUTANT_VIEW_REPLACED_bank_type0_written_as_zero := rtl/common/btb_sram_256x128.sv
MUTANT_VIEW_FILES_bank_type0_written_as_zero := $(MUTANT_CASES)/btb_sram_type0_written_as_zero.sv
MUTANT_VIEW_LEVEL_bank_type0_as_zero := btb_bank
MUTANT_VIEW_REPLACED_bank_type0_as_zero := rtl/common/btb_sram_256x128.sv
MUTANT_VIEW_FILES_bank_type0_as_zero := $(MUTANT_CASES)/btb_sram_type0_written_as_zero.sv
MUTANT_VIEW_PATCHES_bank_type0_as_zero := $(MUTANT_CASES)/maint_type0_held_as_zero.patch
MUTANT_VIEW_LEVEL_top_bank_boxed := btb_top
MUTANT_VIEW_BLACKBOX_top_bank_boxed := btb_bank

MUTANT_CLOCKS_btb_bank := clk
MUTANT_CLOCKS_btb_top := clk apb_clk

mutant-equiv-%: MUTANT_NAME = $(firstword $(subst @, ,$*))
mutant-equiv-%: MUTANT_VIEW = $(lastword $(subst @, ,$*))
mutant-equiv-%: MUTANT_LEVEL = $(MUTANT_VIEW_LEVEL_$(MUTANT_VIEW))
mutant-equiv-%:
	@[ -n "$(MUTANT_LEVEL)" ] || { echo "mutant-equiv-$*: no view $(MUTANT_VIEW)"; exit 1; }
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/$(MUTANT_NAME)/patched
	@SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" TCLSH="$(TCLSH)" THREADS=$(THREADS) LIBERTY="$(LIBERTY_SLOW)" \
		RTL="$(filter-out $(MUTANT_VIEW_REPLACED_$(MUTANT_VIEW)),$(SYNTH_RTL_$(MUTANT_LEVEL)))" \
		EXTRA="$(MUTANT_VIEW_FILES_$(MUTANT_VIEW))" BLACKBOX="$(MUTANT_VIEW_BLACKBOX_$(MUTANT_VIEW))" \
		VIEW_PATCHES="$(MUTANT_VIEW_PATCHES_$(MUTANT_VIEW))" \
		TOP=$(or $(MUTANT_VIEW_TOP_$(MUTANT_VIEW)),$(MUTANT_LEVEL)) SDC=constraints/$(MUTANT_LEVEL)/func.sdc \
		CLOCKS="$(MUTANT_CLOCKS_$(MUTANT_LEVEL))" BUDGET_S=$(MUTANT_EQUIV_BUDGET_S) MUTANT_DIR=$(MUTANT_DIR) \
		tools/mutant_equiv.sh $(MUTANT_NAME) $(MUTANT_VIEW)

# A comparison that must find the difference passes only on the checker's answer 1, not equal.
# No answer, or a check that could not run, fails it.
mutant-refused-%:
	@$(MAKE) --no-print-directory mutant-equiv-$* || true
	@status=$$(cat $(MUTANT_DIR)/$(subst @,/,$*)/exit 2>/dev/null); \
		if [ "$$status" = 1 ]; then echo "mutant-refused-$*: not equal, as it must be"; \
		else echo "mutant-refused-$*: exit $${status:-none} against the RTL, 1 wanted"; exit 1; fi

# A mutant is proved when every proof in its list passes, and each comparison of
# MUTANT_REFUSED must still find its difference. Anything else, a run out of time or one that
# could not run among them, fails the target.
.PHONY: mutant-equiv
mutant-equiv:
	@mkdir -p $(MUTANT_DIR) && rm -f $(MUTANT_DIR)/equiv.txt.new
	@for name in $(MUTANT_EQUIV); do \
		proved=1; \
		for proof in $(foreach name,$(MUTANT_EQUIV),$(addprefix $(name):,$(MUTANT_PROOFS_$(name)))); do \
			case $$proof in $$name:*) $(MAKE) --no-print-directory mutant-equiv-$${proof#*:} || proved=0;; esac; \
		done; \
		echo "mutant-equiv: $$name $$( [ $$proved -eq 1 ] && echo proved in every view || echo not proved)" >> $(MUTANT_DIR)/equiv.txt.new; \
	done
	@for pair in $(MUTANT_REFUSED); do \
		$(MAKE) --no-print-directory mutant-refused-$$pair \
			&& echo "mutant-equiv: $$pair refused" >> $(MUTANT_DIR)/equiv.txt.new \
			|| echo "mutant-equiv: $$pair not refused" >> $(MUTANT_DIR)/equiv.txt.new; \
	done
	@mv $(MUTANT_DIR)/equiv.txt.new $(MUTANT_DIR)/equiv.txt && cat $(MUTANT_DIR)/equiv.txt
	@! grep -q "not proved\|not refused" $(MUTANT_DIR)/equiv.txt

.PHONY: mutant-equiv-control
mutant-equiv-control: mutant-equiv-$(MUTANT_EQUIV_CONTROL)
