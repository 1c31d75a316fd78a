# Flat timing of the routed top with its four routed banks

FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_PENDING ?= signoff/pending
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)))
FLAT_INPUTS := $(BUILD)/btb_bank/netlist/btb_bank.v $(BUILD)/btb_top/netlist/btb_top.v \
	$(BUILD)/btb_bank/route/btb_bank.odb $(BUILD)/btb_top/route/btb_top.odb \
	scripts/flat_timing.tcl flow/common.tcl flow/btb_top.tcl $(wildcard constraints/btb_top/*.sdc)

# $(call flat_session,MODE,CORNER): one layout session, which loads a single corner
flat_session = MODE=$(1) CORNER=$(2) DESIGN_NAME=btb_top FLAT_DIR=$(FLAT_DIR)/$(1)_$(2) ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
	BANK_NETLIST=$(BUILD)/btb_bank/netlist/btb_bank.v TOP_NETLIST=$(BUILD)/btb_top/netlist/btb_top.v \
	BANK_SPEF=$(BUILD)/btb_bank/route/btb_bank.spef TOP_SPEF=$(BUILD)/btb_top/route/btb_top.spef \
	$(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1

# Both corners of a mode go side by side, the modes one after the other, so at most two
# sessions run at once whatever -j make is given.
$(FLAT_DIR)/summary.txt: $(FLAT_INPUTS)
	@rm -rf $(FLAT_RUNS) $(addsuffix .log,$(FLAT_RUNS)) $@ && mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); failed=""; \
	for mode in $(FLAT_MODES); do \
		jobs=""; \
		for corner in $(FLAT_CORNERS); do \
			echo "flat timing: $$mode $$corner"; \
			( $(call flat_session,$${mode},$${corner}) ) & jobs="$$jobs $$!:$${mode}_$${corner}"; \
		done; \
		for job in $$jobs; do \
			wait $${job%%:*} || failed="$$failed $${job#*:}"; \
		done; \
		[ -z "$$failed" ] || break; \
	done; \
	for run in $$failed; do tail -n 20 $(FLAT_DIR)/$$run.log; echo "flat timing: $$run failed"; done; \
	[ -z "$$failed" ] || exit 1; \
	echo "flat timing took $$(( $$(date +%s) - start )) s"
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		cat $(FLAT_DIR)/$${mode}_$${corner}/summary.txt || exit 1; done; done > $@.new
	@mv $@.new $@

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_DIR)/summary.txt
	@$(TCLSH) scripts/check_flat_timing.tcl $(FLAT_PENDING) $<

# A summary with an unlisted setup miss, a listed hold that is met, a missing figure and
# unannotated drivers must fail, each fault by name.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)
	@if $(TCLSH) scripts/check_flat_timing.tcl tests/cases/flat/pending tests/cases/flat/summary.txt \
		> $(FLAT_DIR)/bad.log 2>&1; then echo "flat timing check passed a bad case"; exit 1; fi
	@grep FAIL $(FLAT_DIR)/bad.log
	@for fault in $$(cat tests/cases/flat/expected_faults.txt); do \
		grep -q "FAIL $$fault" $(FLAT_DIR)/bad.log || { echo "fault $$fault not found"; exit 1; }; done
	@echo "flat timing check fails the bad case, as it should"
