# Flat timing of each routed top revision with its four routed banks

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_PENDING ?= signoff/pending
FLAT_THREADS ?= $(THREADS)

# $(call flat_bank_inputs,BANK_LEVEL)
flat_bank_inputs = $(BUILD)/$(1)/netlist/$(1).v $(BUILD)/$(1)/route/$(1).odb \
	scripts/flat_timing.tcl flow/common.tcl flow/btb_top.tcl $(LEVEL_FILES_$(1))

# $(call flat_session,DIR,TOP_LAYOUT,SDC_DIR,MODE,CORNER,BANK_LEVEL): one layout session, which
# loads a single corner. TOP_LAYOUT is the top's routed files without their extension. A bank of
# another speed grade brings that grade's settings.
flat_session = MODE=$(4) CORNER=$(5) DESIGN_NAME=btb_top $(LEVEL_ENV_$(6)) FLAT_DIR=$(1)/$(4)_$(5) SDC_DIR=$(3) ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
	BANK_NETLIST=$(BUILD)/$(6)/netlist/$(6).v TOP_NETLIST=$(2).v \
	BANK_SPEF=$(BUILD)/$(6)/route/$(call design_of,$(6)).spef TOP_SPEF=$(2).spef \
	$(PNR) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(1)/$(4)_$(5).log 2>&1

# $(call flat_rules,TARGET,DIR,TOP_LAYOUT,TOP_NETLIST,SDC_DIR,BANK_LEVEL)
# Both corners of a mode go side by side, the modes one after the other, so at most two
# sessions run at once whatever -j make is given. The netlist is linked beside the SPEF's name.
# A routed SPEF is named after the design and its database after the level.
define flat_rules
$(2)/summary.txt: $(call flat_bank_inputs,$(6)) $(4) $(3).odb $(wildcard $(5)/*.sdc) $(wildcard constraints/btb_top/*.sdc)
	@rm -rf $(2) && mkdir -p $(2)
	@ln -s $(abspath $(4)) $(2)/top.v && ln -s $(abspath $(dir $(3)))/btb_top.spef $(2)/top.spef
	@start=$$$$(date +%s); failed=""; \
	for mode in $(FLAT_MODES); do \
		jobs=""; \
		for corner in $(FLAT_CORNERS); do \
			echo "$(1): $$$$mode $$$$corner"; \
			( $$(call flat_session,$(2),$(2)/top,$(5),$$$${mode},$$$${corner},$(6)) ) & jobs="$$$$jobs $$$$!:$$$${mode}_$$$${corner}"; \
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

$(eval $(call flat_rules,flat-timing,$(BUILD)/flat,$(BUILD)/btb_top/route/btb_top,$(BUILD)/btb_top/netlist/btb_top.v,constraints/btb_top,btb_bank))
$(eval $(call flat_rules,flat-timing-eco,$(BUILD)/flat_eco,$(BUILD)/btb_top_eco/eco/btb_top,$(BUILD)/btb_top_eco/netlist/btb_top.v,constraints/btb_top_eco,btb_bank))
$(eval $(call flat_rules,flat-timing-ind-off,$(BUILD)/flat_ind_off,$(BUILD)/btb_top_ind_off/eco/btb_top,$(BUILD)/btb_top_ind_off/netlist/btb_top.v,constraints/btb_top,btb_bank))
$(eval $(call flat_rules,flat-timing-eco-ind-off,$(BUILD)/flat_eco_ind_off,$(BUILD)/btb_top_eco_ind_off/eco/btb_top,$(BUILD)/btb_top_eco_ind_off/netlist/btb_top.v,constraints/btb_top_eco,btb_bank))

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
