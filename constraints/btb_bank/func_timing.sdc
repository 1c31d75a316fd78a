# Lowland-BTB bank, functional timing (ps, fF)

# Clock period and port budgets of the partition, shared with the top's wires to it. A grade or
# variant sets any of these before it reads this file.
foreach {name value} {
    core_period_ps   847
    request_input_ps 400
    result_output_ps 450
    test_input_ps    550
    test_output_ps   550
} {
    if {![info exists ::$name]} { set ::$name $value }
}

# Clock
create_clock -name clk -period $::core_period_ps [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its cells get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Top-level drivers and loads
# A timing view is written with without_port_drivers set, because the driver would count into every arc.
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Request, generation broadcast and reset from the top's registers
set request [get_ports {req_* epoch_* rst_n}]
set_input_delay {*}$core -max $::request_input_ps $request
set_input_delay {*}$core -min 0 $request

# Results to the top's registers
set result [get_ports {early_* res_*}]
set_output_delay {*}$core -max $::result_output_ps $result
set_output_delay {*}$core -min 0 $result

# Test ports
# They come from the west edge across the top's strip without a register, so they arrive later
# than the request bus.
set test_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $::test_input_ps $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $::test_output_ps [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
