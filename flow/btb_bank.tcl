# btb_bank settings

# Floorplan
# Utilization is standard-cell area (taps and repair buffers included) over the core less the
# SRAMs and their halos. The floorplan sizes the rows for it from the scan netlist's area
# times the growth that placement adds.
set utilization 58.0
set utilization_tolerance 1.5
set placement_growth 1.062
set sram_halo 2.0
set sram_corridor 20.0
set min_rows_above_srams 16.0

# Pins
set pin_hor_layers M4
set pin_ver_layers M5
set clock_port clk
set clock_side top
set pin_rules {
    top 0.30 0.49 {req_* epoch_* rst_n scan_en test_mode scan_in*}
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

# Placement
set place_density 0.62

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
