# Congestion maps at global route, and the compact derivative's pictures

# $(call congestion_map,LEVEL,GROUTE_DB,FOLDER,BLOCK_LEFS[,TITLE])
# The guides and the router's gcell grid of the global route in GROUTE_DB go into FOLDER, with
# the map (congestion_map.png) and its figures (congestion_map.txt). TITLE is the level's name
# unless given.
define congestion_map
$(call pnr_run,$(1),flow/congestion.tcl,$(2),$(3)/congestion_map.grid,,$(3)/congestion_map.log,GUIDE_FILE=$(3)/$(1).guide GRID_FILE=$(3)/congestion_map.grid ADDITIONAL_LEFS="$(4)")
@$(KLAYOUT_PYTHON) flow/congestion_map.py --grid $(3)/congestion_map.grid --guides $(3)/$(1).guide --title $(or $(5),$(1)) \
	--image $(3)/congestion_map.png > $(3)/congestion_map.txt || { rm -f $(3)/congestion_map.png; exit 1; }
@grep "^Peak" $(3)/congestion_map.txt
endef

# Map of a level, beside its global route
define congestion_rules
$(call stamp_rule,$(BUILD)/$(1)/stamps/congestion_map,flow/congestion.tcl flow/congestion_map.py $(BUILD)/$(1)/groute/$(1).def)
$(BUILD)/$(1)/stamps/congestion_map: $(BUILD)/$(1)/groute/$(1).def
$(BUILD)/$(1)/groute/congestion_map.png: $(BUILD)/$(1)/stamps/congestion_map
	$$(call congestion_map,$(1),$(BUILD)/$(1)/groute/$(1).odb,$(BUILD)/$(1)/groute,$(BLOCK_LEFS_$(1)))

.PHONY: congestion-$(1)
congestion-$(1): $(BUILD)/$(1)/groute/congestion_map.png
endef

$(foreach level,$(LEVELS) $(GRADE_LEVELS) btb_top_compact,$(eval $(call congestion_rules,$(level))))

# Pictures of the compact derivative in doc/pictures
# They are drawn from the layout in COMPACT_PICTURE_BUILD as it stands, which this target never
# builds, so that the layout of an older commit can be drawn from a build of that commit. The
# first trial (commit b274234) is drawn with COMPACT_PICTURE_NAME=btb_top_compact_trial.
COMPACT_PICTURE_BUILD ?= $(BUILD)
COMPACT_PICTURE_NAME ?= btb_top_compact
COMPACT_PICTURE_WIDTH ?= 1200
compact_picture_level = $(COMPACT_PICTURE_BUILD)/btb_top_compact
compact_picture_lef = $(COMPACT_PICTURE_BUILD)/btb_bank/abstract/btb_bank.lef
compact_picture_dir = $(BUILD)/pictures/$(COMPACT_PICTURE_NAME)

.PHONY: pictures-compact
pictures-compact:
	@for file in $(compact_picture_level)/groute/btb_top_compact.odb $(compact_picture_level)/route/btb_top_compact.def $(compact_picture_lef); do \
		test -s $$file || { echo "pictures-compact: no $$file"; exit 1; }; done
	@mkdir -p $(compact_picture_dir)
	$(call congestion_map,btb_top_compact,$(compact_picture_level)/groute/btb_top_compact.odb,$(compact_picture_dir),$(compact_picture_lef),$(COMPACT_PICTURE_NAME))
	@cp $(compact_picture_dir)/congestion_map.png doc/pictures/$(COMPACT_PICTURE_NAME)_congestion.png
	@DESIGN_NAME=btb_top REVISION=compact DEF_FILE=$(compact_picture_level)/route/btb_top_compact.def ADDITIONAL_LEFS=$(compact_picture_lef) \
	IMAGE_WIDTH=$(COMPACT_PICTURE_WIDTH) IMAGE_FILE=doc/pictures/$(COMPACT_PICTURE_NAME)_route.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(compact_picture_dir)/route_picture.log 2>&1 || { tail -n 20 $(compact_picture_dir)/route_picture.log; exit 1; }
	@cd $(compact_picture_level) && sha256sum groute/btb_top_compact.def route/btb_top_compact.def | sed 's/^\(.\{8\}\)[0-9a-f]*/DEF \1/'
