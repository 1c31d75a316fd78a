# btb_top settings, ECO revision

# Pins
# The update bus moves to the east third of the south edge, and the slot port stays in the west.
set pin_order pins/btb_top_eco.pins
set pin_rules {
    top 0.42 0.58 {fetch_* pred_*}
    bottom 0.667 1.0 {upd_*}
    bottom 0.0 0.333 {slot_*}
    left 0.0 1.0 {apb_* scan_* rst_n apb_rst_n test_mode}
}

# Repair
# Sign-off read the base's strip paths into bank 3 as much as 40 ps slower than the flow once
# the ECO's wires ran beside them, so the ECO's sizing round aims at 80 ps.
set eco_setup_margin 80
