# IND_OFF ECO of release 1.1: patched copy, synthesis, bench runs and equivalence

IND_OFF_DIR := $(BUILD)/ind_off
IND_OFF_SRC := $(IND_OFF_DIR)/src
IND_OFF_TOP_DIR := $(BUILD)/btb_top_ind_off
IND_OFF_DESIGN ?= designs/btb_top_ind_off.json

# The RTL patch goes first and the bench's follows when there is one.
IND_OFF_PATCHES := eco/ind_off/rtl.patch \
	$(filter-out eco/ind_off/rtl.patch,$(sort $(wildcard eco/ind_off/*.patch)))
IND_OFF_SOURCES := $(sort $(shell find rtl tb -type f 2>/dev/null))
IND_OFF_RTL := $(addprefix $(IND_OFF_SRC)/,$(TOP_RTL))

# Patched copy of rtl/ and tb/
# Patches must apply exactly, without fuzz, so that a stale context stops the build.
$(eval $(call stamp_rule,$(IND_OFF_DIR)/inputs.sha,$(IND_OFF_PATCHES) $(IND_OFF_SOURCES)))

$(IND_OFF_SRC)/patched: $(IND_OFF_DIR)/inputs.sha
	@rm -rf $(IND_OFF_SRC) && mkdir -p $(IND_OFF_SRC) && cp -r rtl tb $(IND_OFF_SRC)/
	@for file in $(IND_OFF_PATCHES); do \
		patch -s -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(IND_OFF_SRC) < $$file \
			|| { echo "ind-off-source: $$file does not apply"; exit 1; }; \
		echo "ind-off-source: $$file applied"; \
	done
	@touch $@

.PHONY: ind-off-source
ind-off-source: $(IND_OFF_SRC)/patched

# Synthesis and equivalence
# The top's own script, constraints, black box and eqcheck job, on the patched RTL.
SYNTH_TOP_btb_top_ind_off := btb_top
SYNTH_RTL_btb_top_ind_off := $(IND_OFF_RTL)
EQUIV_NETLIST_btb_top_ind_off ?= $(IND_OFF_TOP_DIR)/synth/netlist.v
$(eval $(call synth_level,btb_top_ind_off))
$(eval $(call eqcheck_level,btb_top_ind_off))
$(IND_OFF_TOP_DIR)/synth/inputs.sha: $(IND_OFF_SRC)/patched

# Bench runs
# Every run of the design description, named as sign-off names it (test=ind_off,seed=11), on
# the patched RTL and bench. The bench's file list is read from the copy once it is patched.
IND_OFF_RUNS ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(p.lstrip("+").replace(" +", ",") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(IND_OFF_DESIGN))

.PHONY: sim-ind-off
sim-ind-off: MUTANT_BENCH_FILES = $(addprefix $(IND_OFF_SRC)/,$(shell cat $(IND_OFF_SRC)/tb/btb_tb.f))
sim-ind-off: $(IND_OFF_SRC)/patched
	@[ -n "$(strip $(IND_OFF_RUNS))" ] || { echo "sim-ind-off: no runs in $(IND_OFF_DESIGN)"; exit 1; }
	@rm -rf $(IND_OFF_DIR)/sim && mkdir -p $(IND_OFF_DIR)/sim && : > $(IND_OFF_DIR)/sim.txt
	@for run in $(IND_OFF_RUNS); do \
		result=$$($(call mutant_run,$(IND_OFF_SRC),$(IND_OFF_DIR)/sim/$$run.log)); \
		echo "$$run $$result" | tee -a $(IND_OFF_DIR)/sim.txt; \
	done
	@! grep -qv " pass$$" $(IND_OFF_DIR)/sim.txt || { echo "sim-ind-off: a run failed or did not start"; exit 1; }
