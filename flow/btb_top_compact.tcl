# btb_top settings, compact derivative

# Floorplan
# The banks stand in two rows of two under the north strip, all in R0, with the channel between
# the columns and the channel between the rows both at the top's channel width. The south row's
# pins face the channel between the rows, and the top reaches them on M7 over the north banks.
# West region, two bank columns and their channel give 69.984 + 2 x 203.040 + 8.208 = 484.272 um;
# two bank rows, their channel and the strip give 2 x 113.940 + 8.208 + 30 = 266.088 um, which
# the row grid takes to 266.220 um. That is 128,922 um2 at an aspect of 1.82.
set bank_rows 2
set mirror_east_banks 0
unset min_aspect
set max_aspect 2.0

# Placement regions
# The hub stands in the strip over the channel between the columns, halfway between the two
# columns' pin fields, so that the request bus and the results reach both columns alike. The
# update and slot ports' registers stand in the west region above the indirect SRAMs, which
# their pins' wires cross on M5 and M7.
set placement_regions {
    hub {0.50 0.66} {u_fetch_stage.* u_epoch.generation* u_epoch.epoch_* u_maint_sched.staged* u_select.*}
    ports {0.0 0.14 88.0 236.0} {u_update_queue.receive_* u_epoch.request*}
}

# Pins
# The pins go where the core's floorplan wants them: fetch request and prediction in the middle
# third of the north edge, around the hub; update bus and slot port at the west end of the
# south edge, under the west region; APB, scan, resets and test mode on the west edge above
# the indirect SRAMs, whose obstructions cover M4 there. The first routed layout placed them
# within the spans below, and its pin order is the derivative's since.
set pin_order pins/btb_top_compact.pins
set pin_rules {
    top 0.50 0.66 {fetch_* pred_*}
    bottom 0.0 0.14 {upd_* slot_*}
    left 0.36 1.0 {apb_* scan_* rst_n apb_rst_n test_mode}
}

# Spare clusters, name and point in um
# The west region gets eleven: in the indirect SRAMs' corridor, in the column beside bank 2, above
# the SRAMs by the indirect result and the port registers, and among the APB registers. The strip
# gets one every 30 um from its west end. Over bank 1's east half the strip holds no register,
# so those clusters hold logic only, as east of the base's hub.
set spare_clusters {
    wcor0 28.7 20.0
    wcor1 28.7 60.0
    wcol0 62.5 22.0
    wcol1 62.5 62.0
    ind 50.0 96.0
    west 14.0 100.0
    port0 14.0 140.0
    port1 50.0 140.0
    apb0 14.0 185.0
    apb1 50.0 185.0
    apb2 14.0 222.0
    s0 20.0 251.0
    s1 50.0 251.0
    s2 90.0 251.0
    s3 120.0 251.0
    s4 150.0 251.0
    s5 180.0 251.0
    h0 210.0 251.0
    h1 240.0 251.0
    h2 270.0 251.0
    h3 300.0 251.0
    h4 330.0 251.0
    h5 360.0 251.0
    e0 390.0 251.0
    e1 420.0 251.0
    e2 450.0 251.0
    e3 475.0 251.0
}
set spare_clusters_without_flops {e0 e1 e2 e3}

# Relays
# The south row's outputs cross the north banks on M7 before they can reach the strip, about
# 124 um, and the bank's output cells are sized for the short wires of a bank under the strip.
# In the first trial, with the first buffers in the strip, 48 of the 220 outputs of the south
# banks passed the 320 ps slew limit at the slow corner, up to 464 ps with about 17 fF on a
# 125 um net. The channel between the rows therefore keeps its rows over each south bank, and
# each output gets a relay there, straight above its pin, which then drives the M7 run.
set channel_relay_rows 1
set relay_outputs {u_bank2 u_bank3}
set relay_rows 4
set relay_buffer BUFx8_ASAP7_75t_R
