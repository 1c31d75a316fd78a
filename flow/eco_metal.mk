# Metal-only ECO of the top from its spare cells

# New wire of the touched nets is made of short hops to nearby spares, which M2 to M5 reach. A
# touched net keeps its signed-off wire, so keeping the new wire below M6 leaves the M6 to M9
# masks and the V5 to V8 cut masks as signed off, with the grid's M6 and M7 straps and the strip's
# long wires. Widen the range only if the router can't close a net.
ECO_METAL_LAYERS ?= M2-M5
ECO_METAL_PATCH ?= eco/ind_off/metal.tcl
ECO_METAL_TEST := $(BUILD)/eco_metal_test
ECO_METAL_SCRIPTS := flow/common.tcl flow/btb_top.tcl flow/btb_top_eco.tcl

# $(call eco_metal_stage,START_DEF,PATCH,FOLDER[,SETTINGS])
# Patches the routed top of START_DEF (with its .odb beside it) and routes the touched nets into
# FOLDER/eco/btb_top.def and .odb, with netlist, GDS and picture. SETTINGS are the revision's, as
# the I/O ECO gives them.
define eco_metal_stage
# Edit session
$(call stamp_rule,$(3)/stamps/eco_metal_edit,$(ECO_METAL_SCRIPTS) flow/eco_metal.tcl $(2) $(1))
$(3)/stamps/eco_metal_edit: $(1) $(2)
$(3)/eco_metal/patch/btb_top.def: $(3)/stamps/eco_metal_edit
	$$(call pnr_run,btb_top,flow/eco_metal.tcl,$(basename $(1)).odb,$(3)/eco_metal/patch/btb_top.odb,,$(3)/logs/eco_metal_edit.log,$(4) ECO_PATCH=$(2))
$(3)/eco_metal/patch/touched_nets.txt: $(3)/eco_metal/patch/btb_top.def ;

# Scratch routing session
$(call stamp_rule,$(3)/stamps/eco_metal_route,$(ECO_METAL_SCRIPTS) flow/eco_metal_route.tcl $(3)/eco_metal/patch/btb_top.def $(3)/eco_metal/patch/touched_nets.txt)
$(3)/stamps/eco_metal_route: $(3)/eco_metal/patch/btb_top.def
$(3)/eco_metal/scratch/btb_top.def: $(3)/stamps/eco_metal_route
	$$(call pnr_run,btb_top,flow/eco_metal_route.tcl,,$(3)/eco_metal/scratch/btb_top.odb,,$(3)/logs/eco_metal_route.log,$(4) DEF_FILE=$(3)/eco_metal/patch/btb_top.def TOUCHED_NETS=$(3)/eco_metal/patch/touched_nets.txt ECO_METAL_LAYERS=$(ECO_METAL_LAYERS))

# Splice
$(call stamp_rule,$(3)/stamps/eco_metal_splice,flow/def_splice.py $(3)/eco_metal/scratch/btb_top.def $(3)/eco_metal/patch/btb_top.def $(3)/eco_metal/patch/touched_nets.txt $(1))
$(3)/stamps/eco_metal_splice: $(3)/eco_metal/scratch/btb_top.def
$(3)/eco/btb_top.def: $(3)/stamps/eco_metal_splice
	@mkdir -p $$(@D) $(3)/logs
	@echo "btb_top: eco_metal_splice"
	@python3 flow/def_splice.py --patched $(3)/eco_metal/patch/btb_top.def --routed $(3)/eco_metal/scratch/btb_top.def \
	--touched $(3)/eco_metal/patch/touched_nets.txt --start $(1) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	--output $$@ --report $(3)/eco/changes.txt > $(3)/logs/eco_metal_splice.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(3)/logs/eco_metal_splice.log; exit 1; }
	@tail -n 6 $(3)/eco/changes.txt

# Read back, checks and timing
$(call stamp_rule,$(3)/stamps/eco_metal_report,$(ECO_METAL_SCRIPTS) flow/eco_metal_report.tcl $(TIMING_SCRIPTS) $(wildcard constraints/btb_top*/*.sdc) $(3)/eco/btb_top.def)
$(3)/stamps/eco_metal_report: $(3)/eco/btb_top.def
$(3)/eco/btb_top.odb: $(3)/stamps/eco_metal_report $(BLOCK_LIBS_btb_top) $(BLOCK_FAST_LIBS_btb_top)
	$$(call pnr_run,btb_top,flow/eco_metal_report.tcl,,$$@,,$(3)/logs/eco_metal_report.log,$(4) DEF_FILE=$(3)/eco/btb_top.def TOUCHED_NETS=$(3)/eco_metal/patch/touched_nets.txt ROUTE_SUMMARY=$(3)/eco_metal/scratch/summary.txt)
	@grep -E "^(router|touched|drc|antenna|wns_|hold_wns_)" $(3)/eco/summary.txt

# Picture, GDS and netlist
$(call stamp_rule,$(3)/stamps/picture,flow/common.tcl flow/btb_top.tcl flow/picture.tcl $(3)/eco/btb_top.def)
$(3)/stamps/picture: $(3)/eco/btb_top.def
$(3)/eco/btb_top.png: $(3)/stamps/picture
	@DESIGN_NAME=btb_top DEF_FILE=$(3)/eco/btb_top.def IMAGE_FILE=$$@ ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(3)/logs/picture.log 2>&1 || { tail -n 20 $(3)/logs/picture.log; exit 1; }

$(call stamp_rule,$(3)/stamps/gds,flow/gds.py $(3)/eco/btb_top.def $(BLOCK_GDS_btb_top))
$(3)/stamps/gds: $(3)/eco/btb_top.def $(BLOCK_GDS_btb_top)
$(3)/gds/btb_top.gds: $(3)/stamps/gds
	@mkdir -p $$(@D)
	@echo "btb_top: gds of $(3)"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(3)/eco/btb_top.def --top btb_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(GDS_LEFS) $(BLOCK_LEFS_btb_top)) $(addprefix --cells ,$(GDS_CELLS)) $(addprefix --block ,$(BLOCK_GDS_btb_top)) \
	--allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(3)/logs/gds.log 2>&1 \
	|| { rm -f $$@; tail -n 20 $(3)/logs/gds.log; exit 1; }

$(call stamp_rule,$(3)/stamps/netlist,flow/common.tcl flow/netlist.tcl $(3)/eco/btb_top.def)
$(3)/stamps/netlist: $(3)/eco/btb_top.odb
$(3)/netlist/btb_top.v: $(3)/stamps/netlist
	$$(call pnr_run,btb_top,flow/netlist.tcl,$(3)/eco/btb_top.odb,$(3)/netlist/btb_top.odb,,$(3)/logs/netlist.log,$(4))
endef

# Everything that one call of eco_metal_stage builds, by its folder
eco_metal_outputs = $(1)/eco/btb_top.odb $(1)/eco/btb_top.png $(1)/gds/btb_top.gds $(1)/netlist/btb_top.v

# The base and the I/O ECO revision
ECO_METAL_BASE_DIR := $(BUILD)/btb_top_ind_off
ECO_METAL_ECO_DIR := $(BUILD)/btb_top_eco_ind_off
$(eval $(call eco_metal_stage,$(ECO_BASE).def,$(ECO_METAL_PATCH),$(ECO_METAL_BASE_DIR)))
$(eval $(call eco_metal_stage,$(ECO_DIR)/eco/btb_top.def,$(ECO_METAL_PATCH),$(ECO_METAL_ECO_DIR),REVISION=eco SDC_FILE=$(ECO_SDC)))

# Refused patch
# A patch that moves one cell and resizes another must stop the stage in its edit session, with
# both named.
ECO_METAL_BAD_DIR := $(ECO_METAL_TEST)/bad
$(ECO_METAL_BAD_DIR)/refused.txt: flow/eco_metal.tcl tests/cases/eco_metal/move_and_resize.tcl
	@mkdir -p $(@D)
	@if CORNER=slow DESIGN_NAME=btb_top IN_DB=$(ECO_BASE).odb OUT_DB=$(@D)/btb_top.odb REPORTS_DIR=$(@D)/ \
	ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top)" ECO_PATCH=tests/cases/eco_metal/move_and_resize.tcl \
	$(PNR) -threads $(THREADS) -exit flow/eco_metal.tcl > $(@D)/edit.log 2>&1; then \
		echo "eco_metal: the edit session took a patch that moves and resizes cells"; exit 1; fi
	@grep -q " moved from " $(@D)/edit.log && grep -q " resized from " $(@D)/edit.log \
		|| { tail -n 20 $(@D)/edit.log; echo "eco_metal: the edit session failed, but not on the moved and resized cells"; exit 1; }
	@grep -o "ECO patch refused.*" $(@D)/edit.log | tee $@

# Picture of the base's west region with IND_OFF
# It reads the routed result and the stage's list of touched nets as they stand and fails if one
# is missing, so drawing it never starts the metal stage. The region is the west region with the
# strip over banks 0 and 1 as far as the s3 cluster. Five close-ups of 295 pixels with four gaps
# of 6 span the region's 1500.
IND_OFF_WEST_PICTURE := doc/pictures/btb_top_ind_off_west.png
IND_OFF_WEST_DIR := $(BUILD)/pictures_west
IND_OFF_WEST_INPUTS := $(ECO_METAL_BASE_DIR)/eco/btb_top.def $(ECO_METAL_BASE_DIR)/eco_metal/patch/touched_nets.txt \
	$(BLOCK_LEFS_btb_top)

.PHONY: picture-ind-off-west
picture-ind-off-west:
	@for file in $(IND_OFF_WEST_INPUTS); do test -s $$file || { echo "picture-ind-off-west: no $$file"; exit 1; }; done
	@rm -rf $(IND_OFF_WEST_DIR)/closeups && mkdir -p $(IND_OFF_WEST_DIR)
	@DESIGN_NAME=btb_top DEF_FILE=$(ECO_METAL_BASE_DIR)/eco/btb_top.def HIGHLIGHT_NETS=$(ECO_METAL_BASE_DIR)/eco_metal/patch/touched_nets.txt \
	ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top)" IMAGE_AREA="0 76 260 144.18" LEGEND_AT="2 124" LEGEND_STEP=5 IMAGE_WIDTH=1500 CLOSEUP_WIDTH=295 \
	IMAGE_FILE=$(IND_OFF_WEST_DIR)/overview.png CLOSEUP_DIR=$(IND_OFF_WEST_DIR)/closeups \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_settings -gui -exit -threads $(THREADS) flow/picture_region.tcl \
	> $(IND_OFF_WEST_DIR)/picture.log 2>&1 || { tail -n 20 $(IND_OFF_WEST_DIR)/picture.log; exit 1; }
	@grep "^Picture:" $(IND_OFF_WEST_DIR)/picture.log
	@$(KLAYOUT_PYTHON) flow/picture_stack.py --gap 6 --output $(IND_OFF_WEST_PICTURE) \
	$(IND_OFF_WEST_DIR)/overview.png $(IND_OFF_WEST_DIR)/closeups/closeup_*.png
