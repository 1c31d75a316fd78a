# Clock tree, routing, GDS and views

TIMING_SCRIPTS := flow/timing.tcl $(CTS_OPTIONS_HOOK)
# These stages time SS and FF together, so the top also reads the bank's fast view.
BLOCK_FAST_LIBS_btb_top := $(ABSTRACT_DIR)/btb_bank_fast.lib

# Stages behind placement, each with its database, DEF and summary.txt
define route_rules
$(call stage_rule,$(1),cts,place,$(TIMING_SCRIPTS) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_FAST_LIBS_$(1)))
$(call stage_rule,$(1),groute,cts,$(TIMING_SCRIPTS) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_FAST_LIBS_$(1)))
$(call stage_rule,$(1),route,groute,$(TIMING_SCRIPTS) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_FAST_LIBS_$(1)))

# Picture of the routed level
$(call stamp_rule,$(BUILD)/$(1)/stamps/route_picture,$(call level_settings,$(1)) flow/picture.tcl $(BUILD)/$(1)/route/$(1).def)
$(BUILD)/$(1)/stamps/route_picture: $(BUILD)/$(1)/route/$(1).def
$(BUILD)/$(1)/route/$(1).png: $(BUILD)/$(1)/stamps/route_picture
	@DESIGN_NAME=$(call design_of,$(1)) $(LEVEL_ENV_$(1)) DEF_FILE=$(BUILD)/$(1)/route/$(1).def IMAGE_FILE=$$@ ADDITIONAL_LEFS="$(BLOCK_LEFS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(BUILD)/$(1)/logs/route_picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/route_picture.log; exit 1; }

# GDS of the routed level, with the blocks' own GDS in their cells
$(call stamp_rule,$(BUILD)/$(1)/stamps/gds,flow/gds.py $(BUILD)/$(1)/route/$(1).def $(BLOCK_GDS_$(1)))
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/route/$(1).def $(BLOCK_GDS_$(1))
$(BUILD)/$(1)/gds/$(1).gds: $(BUILD)/$(1)/stamps/gds
	@mkdir -p $$(@D)
	@echo "$(1): gds"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$(1)/route/$(1).def --top $(call design_of,$(1)) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(GDS_LEFS) $(BLOCK_LEFS_$(1))) $(addprefix --cells ,$(GDS_CELLS)) $(addprefix --block ,$(BLOCK_GDS_$(1))) \
	--allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/route/$(1).odb $(BUILD)/$(1)/route/$(1).png $(BUILD)/$(1)/gds/$(1).gds
endef

# The SRAM has no layout in the platform, so its cell stays empty and is judged by its LEF.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_256x128
BLOCK_GDS_btb_top := $(BUILD)/btb_bank/gds/btb_bank.gds

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

.PHONY: route
route: $(foreach level,$(LEVELS),route-$(level)) abstract-btb_bank

# Floorplan check of the routed levels, utilization included
.PHONY: check-floorplan-route
check-floorplan-route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route/$(level).def)
	@$(foreach level,$(LEVELS),$(call floorplan_check,$(level),$(BUILD)/$(level)/route/$(level).def) &&) true

# Router violations and overflow of the routed levels
.PHONY: check-route check-route-bad
check-route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route/$(level).odb)
	@$(TCLSH) scripts/check_route.tcl $(foreach level,$(LEVELS),$(BUILD)/$(level))

check-route-bad:
	@if $(TCLSH) scripts/check_route.tcl tests/cases/route/btb_bank; then \
		echo "check-route passed a bad case"; exit 1; else echo "check-route fails the bad case, as it should"; fi
