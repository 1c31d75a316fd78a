# btb_top settings

# Floorplan
set bank_master btb_bank
set mirror_east_banks 1
set sram_halo 2.0
set sram_corridor 20.0
set bank_halo 2.0
set max_channel 12.0
set min_aspect 6.0
# Regions of a first placement, as shares of the strip's width: the registers that drive the
# request bus or take the banks' results halfway along it, and the registers of the update and
# slot ports above their pins in the west third.
set placement_regions {
    hub {0.38 0.62} {u_fetch_stage.* u_epoch.generation* u_maint_sched.staged* u_select.*}
    ports {0.08 0.33} {u_update_queue.receive_* u_epoch.request*}
}

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set clock_port clk
set port_buffer BUFx4_ASAP7_75t_R
set clock_side left
set pin_order pins/btb_top_base.pins
# The floorplan check still holds each pin to its side by these rules.
set pin_rules {
    top 0.42 0.58 {fetch_* pred_*}
    bottom 0.0 0.333 {upd_* slot_*}
    left 0.0 1.0 {apb_* scan_* rst_n apb_rst_n test_mode}
}

# Power grid
# M7 straps cross the banks and feed their M6 pins; M8 and M9 spread the current from the
# M9 pins. The cut pitches keep the vias above M6 at the spacing the rule deck wants.
# Each bank draws about 57 mA, which sign-off takes in at the middle of each M6 pin. With M7
# every 10.8 um and M8 every 21.6 um the top dropped 1.10% on VDD and 1.39% on VSS, above its
# 1.0% share, so both pitches are halved over the whole top.
set pdn_pin_layer M9
set pdn_rails {M1 M2}
set pdn_straps {
    M5 0.120 0.072 5.400 0.300
    M6 0.288 0.096 5.400 0.513
    M7 0.544 0.256 5.400 1.000
    M8 1.600 1.000 10.800 2.000
    M9 1.600 1.000 21.600 2.000
}
set pdn_connects {
    M1 M2 {}
    M2 M5 {}
    M5 M6 {}
    M6 M7 0.078
    M7 M8 0.078
    M8 M9 0.114
}
set pdn_macro_connects {
    fakeram_256x128 {M4 M5 {}}
    btb_bank {M6 M7 0.078}
}
# The platform gives M8 and M9 no resistance, so the drop estimate takes the extraction rules' values.
set pdn_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Scan chains
# The top's own chains take scan_in[3:0] and scan_out[3:0]. The ports above stay wired to the
# banks' chains as in the RTL.
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 3 apb_clk 1}

# Placement
set place_density 0.60

# Spare clusters, name and point in um
# The west region gets eight: in the indirect SRAMs' corridor, in the column beside bank 0,
# above the SRAMs by the indirect result, and among the APB registers. Along the strip they
# stand every 50 um in the west third, every 30 um over the hub and every 65 um east of it.
# The strip's south row from 604 to 640 um stays free for the I/O ECO's port buffers, so the
# cluster there stands in the north half.
set spare_clusters {
    wcor0 28.7 20.0
    wcor1 28.7 60.0
    wcol0 62.5 22.0
    wcol1 62.5 62.0
    ind 50.0 96.0
    west 14.0 100.0
    apb0 12.0 130.0
    apb1 45.0 132.0
    s0 95.0 130.0
    s1 145.0 130.0
    s2 195.0 130.0
    s3 245.0 130.0
    s4 295.0 130.0
    h0 345.0 130.0
    h1 375.0 130.0
    h2 405.0 130.0
    h3 435.0 130.0
    h4 465.0 130.0
    h5 495.0 130.0
    h6 525.0 130.0
    h7 555.0 130.0
    e0 615.0 136.0
    e1 680.0 130.0
    e2 745.0 130.0
    e3 810.0 130.0
    e4 875.0 130.0
}
# East of the hub the strip holds no register, and spare flops there would draw the clock tree
# 300 um further east (85 ps more insertion delay in a trial), so those clusters hold logic only.
set spare_clusters_without_flops {e0 e1 e2 e3 e4}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 20
set hold_margin 5
# Sign-off's extraction read the strip's long wires about 21 ps slower than the flow's, so the
# repair on routed wires aims 40 ps past zero.
set setup_margin 40

# Once routed globally, some 5,000 of the top's nets run over the banks, and repair buffers them
# in SLVT for the sharp edges that such wires want, even where their paths have time to spare.
# That took the routed top to 28.3% SLVT, over the specification's 25%. Behind the repair on
# extracted wires, SLVT cells whose paths keep this much setup slack go to LVT. With 50 ps,
# sign-off read a port path across the strip at +13.4 ps, since it counts port budgets from a
# later clock arrival and reads the long wires slower than the flow does (up to 40 ps in all);
# with 80 ps it reads +40.0 ps at SS, as without the step, and the top keeps 5.9% SLVT.
set slvt_recovery_margin 80

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set routing_adjustments {}
# Fill comes in each threshold voltage, since a gap takes the implant of its neighbours.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
