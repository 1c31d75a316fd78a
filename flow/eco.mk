# I/O ECO revision of the top
# The revision is a stage on the base's routed top, so that make still builds the base exactly.
# The bank is carried over unchanged.

ECO_DIR := $(BUILD)/btb_top_eco
ECO_BASE := $(BUILD)/btb_top/route/btb_top
ECO_PIN_ORDER := pins/btb_top_eco.pins
ECO_SDC := constraints/btb_top_eco/flow.sdc
ECO_SHARE_LIMIT := 2

# The ECO's runs read the revision's settings and SDC, and the base's extracted wires.
ECO_SETTINGS := REVISION=eco SDC_FILE=$(ECO_SDC) BASE_SPEF=$(ECO_BASE).spef

# Pin order
# The committed order is written from the base's by this target, and read by the ECO stage.
.PHONY: eco-pin-order
eco-pin-order: $(ECO_BASE).odb
	@mkdir -p $(ECO_DIR)/logs
	@BASE_PINS=pins/btb_top_base.pins OUT_FILE=$(ECO_PIN_ORDER) CORNER=slow DESIGN_NAME=btb_top IN_DB=$(ECO_BASE).odb \
	ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top)" $(PNR) -threads $(THREADS) -exit scripts/write_eco_pin_order.tcl \
	> $(ECO_DIR)/logs/pin_order.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/pin_order.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/pin_order.log

# ECO stage
ECO_INPUTS := flow/common.tcl flow/btb_top.tcl flow/btb_top_eco.tcl flow/timing.tcl flow/eco.tcl $(ECO_PIN_ORDER) \
	$(wildcard constraints/btb_top_eco/*.sdc) $(call sdc_inputs,btb_top) $(ECO_BASE).def $(ECO_BASE).spef $(BLOCK_LEFS_btb_top)
$(eval $(call stamp_rule,$(ECO_DIR)/stamps/eco,$(ECO_INPUTS)))
$(ECO_DIR)/stamps/eco: $(ECO_BASE).def
$(ECO_DIR)/eco/btb_top.odb: $(ECO_DIR)/stamps/eco $(BLOCK_LIBS_btb_top) $(BLOCK_FAST_LIBS_btb_top)
	$(call pnr_run,btb_top,flow/eco.tcl,$(ECO_BASE).odb,$@,,$(ECO_DIR)/logs/eco.log,$(ECO_SETTINGS))
$(ECO_DIR)/eco/btb_top.def: $(ECO_DIR)/eco/btb_top.odb ;

# Picture, GDS and netlist of the revision
$(eval $(call stamp_rule,$(ECO_DIR)/stamps/picture,flow/common.tcl flow/btb_top.tcl flow/picture.tcl $(ECO_DIR)/eco/btb_top.def))
$(ECO_DIR)/stamps/picture: $(ECO_DIR)/eco/btb_top.def
$(ECO_DIR)/eco/btb_top.png: $(ECO_DIR)/stamps/picture
	@DESIGN_NAME=btb_top DEF_FILE=$(ECO_DIR)/eco/btb_top.def IMAGE_FILE=$@ ADDITIONAL_LEFS="$(BLOCK_LEFS_btb_top)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(ECO_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/picture.log; exit 1; }

$(eval $(call stamp_rule,$(ECO_DIR)/stamps/gds,flow/gds.py $(ECO_DIR)/eco/btb_top.def $(BLOCK_GDS_btb_top)))
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/eco/btb_top.def $(BLOCK_GDS_btb_top)
$(ECO_DIR)/gds/btb_top.gds: $(ECO_DIR)/stamps/gds
	@mkdir -p $(@D)
	@echo "btb_top eco: gds"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_DIR)/eco/btb_top.def --top btb_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(GDS_LEFS) $(BLOCK_LEFS_btb_top)) $(addprefix --cells ,$(GDS_CELLS)) $(addprefix --block ,$(BLOCK_GDS_btb_top)) \
	--allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	|| { rm -f $@; tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

$(eval $(call stamp_rule,$(ECO_DIR)/stamps/netlist,flow/common.tcl flow/netlist.tcl $(ECO_DIR)/eco/btb_top.def))
$(ECO_DIR)/stamps/netlist: $(ECO_DIR)/eco/btb_top.def
$(ECO_DIR)/netlist/btb_top.v: $(ECO_DIR)/stamps/netlist
	$(call pnr_run,btb_top,flow/netlist.tcl,$(ECO_DIR)/eco/btb_top.odb,$(ECO_DIR)/netlist/btb_top.odb,,$(ECO_DIR)/logs/netlist.log,$(ECO_SETTINGS))

.PHONY: eco
eco: $(ECO_DIR)/eco/btb_top.odb $(ECO_DIR)/eco/btb_top.png $(ECO_DIR)/gds/btb_top.gds $(ECO_DIR)/netlist/btb_top.v

# Changed share
# Cells added or moved in each level against the base, at most 2% of its placed cells. The bank
# goes into the revision as its base layout, and is measured the same way.
.PHONY: check-eco-share check-eco-share-bad
check-eco-share: $(ECO_DIR)/eco/btb_top.def $(BUILD)/btb_bank/route/btb_bank.def
	@$(TCLSH) scripts/eco_share.tcl btb_bank $(BUILD)/btb_bank/route/btb_bank.def $(BUILD)/btb_bank/route/btb_bank.def $(ECO_SHARE_LIMIT)
	@$(TCLSH) scripts/eco_share.tcl btb_top $(ECO_BASE).def $(ECO_DIR)/eco/btb_top.def $(ECO_SHARE_LIMIT)

# A revision that moves one cell in 40 of the top's must fail.
ECO_CASE := $(BUILD)/tests/eco
check-eco-share-bad: $(ECO_DIR)/eco/btb_top.def
	@mkdir -p $(ECO_CASE)
	@$(TCLSH) tests/cases/eco/move_cells.tcl $(ECO_DIR)/eco/btb_top.def $(ECO_CASE)/btb_top_bad.def 40
	@if $(TCLSH) scripts/eco_share.tcl btb_top $(ECO_BASE).def $(ECO_CASE)/btb_top_bad.def $(ECO_SHARE_LIMIT); then \
		echo "check-eco-share passed a bad case"; exit 1; else echo "check-eco-share fails the bad case, as it should"; fi

# Floorplan of the revision: pins to its own order and sides, macros and banks at their base places
.PHONY: check-floorplan-eco
check-floorplan-eco: $(ECO_DIR)/eco/btb_top.def
	@REVISION=eco $(call floorplan_check,btb_top,$(ECO_DIR)/eco/btb_top.def)

# Slack and router violations of the revision
.PHONY: check-slack-eco
check-slack-eco: $(ECO_DIR)/eco/btb_top.odb
	@$(TCLSH) scripts/check_slack.tcl signoff/pending $(ECO_DIR)/eco/summary.txt
