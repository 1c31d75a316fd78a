# 1.25 GHz grade: the settings in which each level differs from its 1.18 GHz layout
# The repair margins stay as they are, in picoseconds, since they cover the gap between the
# flow's timing and sign-off's (clock reference, extraction), which the period does not change.

switch $::env(DESIGN_NAME) {
    btb_bank {
        # Outline and pins
        # The grade keeps the 1.18 GHz bank's outline and pins, so that the top's floorplan, pin
        # order and macro places stand as they are.
        set die_outline {203.040 113.940}
        set pin_order pins/btb_bank_base.pins
    }
    btb_top {
    }
}
