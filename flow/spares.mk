# Spare-cell coverage of the routed levels

# Spare plan of each level, the specification's figures (distance in um, shares in %)
SPARE_CLUSTERS_btb_bank := 15
SPARE_DISTANCE_btb_bank := 45
SPARE_AREA_SHARE_btb_bank := 0.5
SPARE_CELL_SHARE_btb_bank := 0.6
SPARE_MIX_btb_bank := flop=2 nand=2 nor=2 aoi=2 oai=2 mux=1 inv=2 buf=3 tie=2
SPARE_CLUSTERS_btb_top := 26
SPARE_DISTANCE_btb_top := 50
SPARE_AREA_SHARE_btb_top := 2.5
SPARE_CELL_SHARE_btb_top := 2.5
SPARE_MIX_btb_top := flop=2 nand=2 nor=2 aoi=2 oai=2 mux=1 inv=2 buf=3 tie=2
# East of the hub the top's clusters hold no flops.
SPARE_LOGIC_ONLY_btb_top := e0 e1 e2 e3 e4

# Every master of a level must be in these LEFs, the SRAM's and the bank's abstract included.
SPARE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# $(call spares_check,LEVEL,DEF[,PENDING])
# A level of another speed grade is held to its design's plan, unless it has a plan of its own.
spare_plan = $(or $(SPARE_$(1)_$(2)),$(SPARE_$(1)_$(call design_of,$(2))))
spares_check = $(TCLSH) scripts/check_spares.tcl $(1) $(2) -clusters $(call spare_plan,CLUSTERS,$(1)) \
	-distance $(call spare_plan,DISTANCE,$(1)) -area-share $(call spare_plan,AREA_SHARE,$(1)) \
	-cell-share $(call spare_plan,CELL_SHARE,$(1)) -mix '$(call spare_plan,MIX,$(1))' \
	-logic-only '$(call spare_plan,LOGIC_ONLY,$(1))' -pending $(or $(3),signoff/pending) $(SPARE_LEFS) $(BLOCK_LEFS_$(1))

.PHONY: check-spares check-spares-bad
check-spares: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route/$(level).def) $(BLOCK_LEFS_btb_top)
	@status=0; $(foreach level,$(LEVELS),$(call spares_check,$(level),$(BUILD)/$(level)/route/$(level).def) || status=1;) \
	exit $$status

# A bank with one cluster fewer than its plan must fail on the cluster count or the distance, and
# on nothing else, and the routed bank must fail when its met distance is listed as open.
SPARES_CASE := $(BUILD)/tests/spares
SPARES_BAD_REASONS := ^FAIL btb_bank: (spare clusters|farthest cell)
check-spares-bad: $(BUILD)/btb_bank/route/btb_bank.def
	@mkdir -p $(SPARES_CASE)
	@$(TCLSH) tests/cases/spares/drop_clusters.tcl $< $(SPARES_CASE)/btb_bank_bad.def $$(( $(SPARE_CLUSTERS_btb_bank) - 1 ))
	@if $(call spares_check,btb_bank,$(SPARES_CASE)/btb_bank_bad.def) > $(SPARES_CASE)/check.log 2>&1; then \
		echo "check-spares passed a bad case"; exit 1; fi
	@grep FAIL $(SPARES_CASE)/check.log || { tail -n 20 $(SPARES_CASE)/check.log; exit 1; }
	@grep -Eq "$(SPARES_BAD_REASONS)" $(SPARES_CASE)/check.log || { echo "cluster count or distance not failed"; exit 1; }
	@if grep "^FAIL" $(SPARES_CASE)/check.log | grep -Evq "$(SPARES_BAD_REASONS)"; then \
		echo "check-spares failed the bad case for another reason too"; exit 1; fi
	@if $(call spares_check,btb_bank,$<,tests/cases/spares/pending) > $(SPARES_CASE)/listed.log 2>&1; then \
		echo "check-spares passed a met distance listed as open"; exit 1; fi
	@grep -q "^FAIL btb_bank: farthest cell .* listed as open" $(SPARES_CASE)/listed.log || { tail -n 20 $(SPARES_CASE)/listed.log; exit 1; }
	@echo "check-spares fails the bad cases, as it should"
