# Flat timing of each routed top revision with its four routed banks

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_PENDING ?= signoff/pending
FLAT_BANK_INPUTS := $(BUILD)/btb_bank/netlist/btb_bank.v $(BUILD)/btb_bank/route/btb_bank.odb \
	scripts/flat_timing.tcl flow/common.tcl flow/btb_top.tcl

# $(call flat_session,DIR,TOP_LAYOUT,SDC_DIR,MODE,CORNER): one layout session, which loads a
# single corner. TOP_LAYOUT is the top's routed files without their extension.
flat_session = MODE=$(4) CORNER=$(5) DESIGN_NAME=btb_top FLAT_DIR=$(1)/$(4)_$(5) SDC_DIR=$(3) ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
	BANK_NETLIST=$(BUILD)/btb_bank/netlist/btb_bank.v TOP_NETLIST=$(2).v \
	BANK_SPEF=$(BUILD)/btb_bank/route/btb_bank.spef TOP_SPEF=$(2).spef \
	$(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $(1)/$(4)_$(5).log 2>&1

# $(call flat_rules,TARGET,DIR,TOP_LAYOUT,TOP_NETLIST,SDC_DIR)
# Both corners of a mode go side by side, the modes one after the other, so at most two
# sessions run at once whatever -j make is given. The netlist is linked beside the SPEF's name.
define flat_rules
$(2)/summary.txt: $(FLAT_BANK_INPUTS) $(4) $(3).odb $(wildcard $(5)/*.sdc) $(wildcard constraints/btb_top/*.sdc)
	@rm -rf $(2) && mkdir -p $(2)
	@ln -s $(abspath $(4)) $(2)/top.v && ln -s $(abspath $(3)).spef $(2)/top.spef
	@start=$$$$(date +%s); failed=""; \
	for mode in $(FLAT_MODES); do \
		jobs=""; \
		for corner in $(FLAT_CORNERS); do \
			echo "$(1): $$$$mode $$$$corner"; \
			( $$(call flat_session,$(2),$(2)/top,$(5),$$$${mode},$$$${corner}) ) & jobs="$$$$jobs $$$$!:$$$${mode}_$$$${corner}"; \
		done; \
		for job in $$$$jobs; do \
			wait $$$${job%%:*} || failed="$$$$failed $$$${job#*:}"; \
		done; \
		[ -z "$$$$failed" ] || break; \
	done; \
	for run in $$$$failed; do tail -n 20 $(2)/$$$$run.log; echo "$(1): $$$$run failed"; done; \
	[ -z "$$$$failed" ] || exit 1; \
	echo "$(1) took $$$$(( $$$$(date +%s) - start )) s"
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		cat $(2)/$$$${mode}_$$$${corner}/summary.txt || exit 1; done; done > $$@.new
	@mv $$@.new $$@

.PHONY: $(1)
$(1): $(2)/summary.txt
	@$(TCLSH) scripts/check_flat_timing.tcl $(FLAT_PENDING) $$<
endef

$(eval $(call flat_rules,flat-timing,$(BUILD)/flat,$(BUILD)/btb_top/route/btb_top,$(BUILD)/btb_top/netlist/btb_top.v,constraints/btb_top))
$(eval $(call flat_rules,flat-timing-eco,$(BUILD)/flat_eco,$(BUILD)/btb_top_eco/eco/btb_top,$(BUILD)/btb_top_eco/netlist/btb_top.v,constraints/btb_top_eco))
$(eval $(call flat_rules,flat-timing-ind-off,$(BUILD)/flat_ind_off,$(BUILD)/btb_top_ind_off/eco/btb_top,$(BUILD)/btb_top_ind_off/netlist/btb_top.v,constraints/btb_top))
$(eval $(call flat_rules,flat-timing-eco-ind-off,$(BUILD)/flat_eco_ind_off,$(BUILD)/btb_top_eco_ind_off/eco/btb_top,$(BUILD)/btb_top_eco_ind_off/netlist/btb_top.v,constraints/btb_top_eco))

# A summary with an unlisted setup miss, a listed hold that is met, a missing figure and
# unannotated drivers must fail, each fault by name.
.PHONY: flat-timing-bad
flat-timing-bad:
	@mkdir -p $(BUILD)/flat
	@if $(TCLSH) scripts/check_flat_timing.tcl tests/cases/flat/pending tests/cases/flat/summary.txt \
		> $(BUILD)/flat/bad.log 2>&1; then echo "flat timing check passed a bad case"; exit 1; fi
	@grep FAIL $(BUILD)/flat/bad.log
	@for fault in $$(cat tests/cases/flat/expected_faults.txt); do \
		grep -q "FAIL $$fault" $(BUILD)/flat/bad.log || { echo "fault $$fault not found"; exit 1; }; done
	@echo "flat timing check fails the bad case, as it should"
