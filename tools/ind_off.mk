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

# Equivalence of the metal-only netlists
# IND_OFF's register is a spare flop of the routed top that keeps its spare name, so the check
# can't find it by name. The reference is the patched RTL's synthesized netlist, which
# equiv-btb_top_ind_off proves equal to the patched RTL, because a check that pairs registers one
# to one makes the correspondence a claim: the reference's register takes the spare's name
# (tools/pair_registers.tcl), and a wrong pairing or polarity is refused. Against the RTL the
# registers are free and a pairing is only a hint, which the check uses or leaves. The synthesized
# flop and the spare are both read through QN and take the same next state, so they store the
# same value. The other spare flops stand in the reference as flops that take 0 and drive nothing.
# As in equiv-btb_top_ind_off, scan_out comes off both sides and scan_en is held at 0, both clocks
# are listed and the control rule is off. As in equiv-eco, the netlists are prerequisites, so make
# builds them first where they are stale; -o FILE holds one as it stands.
IND_OFF_METAL_DIR := $(IND_OFF_DIR)/equiv_metal
IND_OFF_METAL_TEST := $(BUILD)/tests/ind_off_metal
IND_OFF_METAL_TOPS := btb_top_ind_off btb_top_eco_ind_off
IND_OFF_METAL_CLOCKS := $(EQCHECK_CLOCKS_btb_top)
IND_OFF_METAL_PAIRS := u_apb.ind_off$$_DFF_P_=spare_apb1_flop0:same
# Wrong correspondences, which must be refused: another spare flop, and the right one inverted
IND_OFF_METAL_BAD_register := u_apb.ind_off$$_DFF_P_=spare_apb1_flop1:same
IND_OFF_METAL_BAD_polarity := u_apb.ind_off$$_DFF_P_=spare_apb1_flop0:inverted

ind_off_metal_nothing :=
ind_off_metal_space := $(ind_off_metal_nothing) $(ind_off_metal_nothing)
ind_off_metal_comma := ,
ind_off_metal_list = $(subst $(ind_off_metal_space),$(ind_off_metal_comma)$(ind_off_metal_space),$(strip $(1)))

# $(call ind_off_metal_check,TOP,PAIRS,FOLDER): the netlist of BUILD/TOP against the paired copy of
# the reference, in the real path of FOLDER with the inputs in in/; eqcheck's exit goes to FOLDER/status
define ind_off_metal_check
@rm -rf $(3) && mkdir -p $(3)/in $(3)/rtl
@$(SYNTH) ref --top btb_top --threads $(THREADS) --lib "$(LIBERTY_SLOW)" $(addprefix --blackbox ,$(SYNTH_BLACKBOX_btb_top)) \
	--remove-port scan_out -o $(3)/rtl/reference.v --findings $(3)/rtl/findings.txt $(IND_OFF_RTL) > $(3)/rtl/reference.log 2>&1 \
	|| { tail -n 30 $(3)/rtl/reference.log; exit 1; }
@cp $(3)/rtl/reference.v.boxes $(3)/in/boxes.v
@$(TCLSH) tools/remove_ports.tcl $(IND_OFF_TOP_DIR)/synth/netlist.v $(3)/synthesized.v btb_top scan_out
@$(TCLSH) tools/remove_ports.tcl $(BUILD)/$(1)/netlist/btb_top.v $(3)/in/netlist.v btb_top scan_out
@$(TCLSH) tools/pair_registers.tcl -golden $(3)/synthesized.v -out $(3)/in/reference.v -candidate $(3)/in/netlist.v \
	-top btb_top -pairs '$(2)' > $(3)/pairs.txt || { cat $(3)/pairs.txt; exit 1; }
@cat $(3)/pairs.txt && rm $(3)/synthesized.v
@sed -e 's|@TOP@|btb_top|' -e 's|@LIBERTY@|$(call ind_off_metal_list,$(LIBERTY_SLOW))|' \
	-e 's|@CLOCKS@|$(call ind_off_metal_list,$(IND_OFF_METAL_CLOCKS))|' \
	-e 's|@CONTROL_RULE@|$(if $(word 2,$(IND_OFF_METAL_CLOCKS)),off,on)|' \
	-e 's|@BUDGET_S@|$(EQCHECK_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_paired.yaml > $(3)/job.yaml
@cd "$$(realpath $(3))" && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; } \
	&& echo "$$(( $$(date +%s) - start )) s" > time.txt && tail -n 3 eqcheck.log && echo "exit $$(cat status) after $$(cat time.txt)"
endef

# $(call ind_off_metal_refused,TOP,CASE): the wrong correspondence CASE must end in exit 1
define ind_off_metal_refused
@echo '$(1): a wrong correspondence ($(2)): $(IND_OFF_METAL_BAD_$(2))'
$(call ind_off_metal_check,$(1),$(IND_OFF_METAL_BAD_$(2)),$(IND_OFF_METAL_TEST)/$(1)/$(2))
@status=$$(cat $(IND_OFF_METAL_TEST)/$(1)/$(2)/status 2>/dev/null); \
	if [ "$$status" = 1 ]; then echo "$(1): the $(2) case is refused, as it should be"; \
	else echo "equiv-ind-off-metal-bad-$(1): exit $$status on the $(2) case, 1 wanted"; exit 1; fi
endef

IND_OFF_METAL_INPUTS = $(BUILD)/%/netlist/btb_top.v $(IND_OFF_TOP_DIR)/synth/netlist.v $(IND_OFF_SRC)/patched
IND_OFF_METAL_GOOD := $(addprefix equiv-ind-off-metal-,$(IND_OFF_METAL_TOPS))
IND_OFF_METAL_BAD := $(addprefix equiv-ind-off-metal-bad-,$(IND_OFF_METAL_TOPS))
.PHONY: equiv-ind-off-metal equiv-ind-off-metal-bad $(IND_OFF_METAL_GOOD) $(IND_OFF_METAL_BAD)
equiv-ind-off-metal: $(IND_OFF_METAL_GOOD)
equiv-ind-off-metal-bad: $(IND_OFF_METAL_BAD)

$(IND_OFF_METAL_GOOD): equiv-ind-off-metal-%: $(IND_OFF_METAL_INPUTS)
	@echo "$*: equivalence of the metal-only netlist with the patched synthesized netlist, registers paired"
	$(call ind_off_metal_check,$*,$(IND_OFF_METAL_PAIRS),$(IND_OFF_METAL_DIR)/$*)
	@status=$$(cat $(IND_OFF_METAL_DIR)/$*/status 2>/dev/null); \
		if [ "$$status" != 0 ]; then echo "equiv-ind-off-metal-$*: no proof (exit $$status)"; exit 1; fi

$(IND_OFF_METAL_BAD): equiv-ind-off-metal-bad-%: $(IND_OFF_METAL_INPUTS)
	$(call ind_off_metal_refused,$*,register)
	$(call ind_off_metal_refused,$*,polarity)
