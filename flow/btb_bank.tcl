# btb_bank settings

# Floorplan
# Utilization is standard-cell area (taps, clock tree and repair buffers included) over the core
# less the SRAMs and their halos, and it is judged on the routed layout. The floorplan sizes the
# rows for it from the scan netlist's area times the growth up to routing, which the clock tree
# and the hold buffers (SRAM inputs, scan paths, bank inputs) make large.
set utilization 58.0
set utilization_tolerance 1.5
set placement_growth 1.159
set sram_halo 2.0
set sram_corridor 20.0
set min_rows_above_srams 16.0

# Pins
set pin_hor_layers M4
set pin_ver_layers M5
set clock_port clk
set port_buffer BUFx4_ASAP7_75t_R
set clock_side top
set pin_rules {
    top 0.30 0.49 {req_* epoch_* rst_n scan_en scan_in*}
    top 0.51 0.70 {early_* res_* scan_out*}
}

# Power grid
set pdn_pin_layer M6
set pdn_rails {M1 M2}
set pdn_straps {
    M5 0.120 0.072 5.400 0.300
    M6 0.288 0.096 5.400 0.513
}
set pdn_connects {
    M1 M2 {}
    M2 M5 {}
    M5 M6 {}
}
set pdn_macro_connects {
    fakeram_256x128 {M4 M5 {}}
}
set pdn_layer_resistance {}

# Scan chains
# Chains are numbered in this order, chain n from scan_in[n] to scan_out[n].
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 8}

# Placement
set place_density 0.62

# Spare clusters, name and point in um
# Nine stand over the L0 between the SRAM pairs, two in each SRAM corridor at the pins, and one
# in the rows above each pair.
set spare_clusters {
    l0sw 72.0 16.0
    l0s 101.5 16.0
    l0se 131.0 16.0
    l0w 72.0 52.0
    l0c 101.5 52.0
    l0e 131.0 52.0
    l0nw 72.0 88.0
    l0n 101.5 88.0
    l0ne 131.0 88.0
    wcor0 28.7 20.0
    wcor1 28.7 58.0
    ecor0 174.3 20.0
    ecor1 174.3 58.0
    wtop 28.7 100.0
    etop 174.3 100.0
}

# Clock tree
# The estimate of the tree's wires takes M5's resistance, a third of the platform's clock figure.
# SLVT buffers keep the insertion delay, and with it the derated skew, low.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 20
set hold_margin 5
set setup_margin 0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set routing_adjustments {}
# Fill comes in each threshold voltage, since a gap takes the implant of its neighbours.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
