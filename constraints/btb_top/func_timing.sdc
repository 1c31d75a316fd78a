# Lowland-BTB top, functional timing (ps, fF)

# Clock period and port budgets. A grade or variant sets any of these before it reads this file.
foreach {name value} {
    core_period_ps  847
    fetch_input_ps  340
    fetch_output_ps 340
    pred_output_ps  340
    update_ps       380
    slot_ps         380
    apb_ps          5000
    test_ps         50
} {
    if {![info exists ::$name]} { set ::$name $value }
}

# Clocks
create_clock -name clk -period $::core_period_ps [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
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

# Outside drivers and loads
# A timing view is written with without_port_drivers set, because the driver would count into every arc.
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Fetch request and prediction
set fetch_in [get_ports -filter "direction == input" fetch_*]
set_input_delay {*}$core -max $::fetch_input_ps $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max $::fetch_output_ps [get_ports -filter "direction == output" fetch_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fetch_*]
set_output_delay {*}$core -max $::pred_output_ps [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# Update bus and slot port
set update_in [get_ports -filter "direction == input" upd_*]
set update_out [get_ports -filter "direction == output" upd_*]
set_input_delay {*}$core -max $::update_ps $update_in
set_input_delay {*}$core -min 0 $update_in
set_output_delay {*}$core -max $::update_ps $update_out
set_output_delay {*}$core -min 0 $update_out
set slot_in [get_ports -filter "direction == input" slot_*]
set slot_out [get_ports -filter "direction == output" slot_*]
set_input_delay {*}$core -max $::slot_ps $slot_in
set_input_delay {*}$core -min 0 $slot_in
set_output_delay {*}$core -max $::slot_ps $slot_out
set_output_delay {*}$core -min 0 $slot_out

# APB
set apb_in [get_ports -filter "direction == input" apb_p*]
set apb_out [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb -max $::apb_ps $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $::apb_ps $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Test ports
# They stay still in functional use. They get nearly the whole cycle, which the wires across
# the strip to the banks need. Chain 3 runs on apb_clk, every other chain on clk.
set_input_delay {*}$core -max $::test_ps [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_full_name $port] in {scan_in[3] scan_out[3]}} { set reference $apb } else { set reference $core }
    set way [get_property $port direction]
    set_${way}_delay {*}$reference -max $::test_ps $port
    set_${way}_delay {*}$reference -min 0 $port
}

# Resets
# rst_n and apb_rst_n are asynchronous at the pins and feed only reset synchronizers. We bound
# their wires to one clk period and drop hold, which a synchronizer does not need.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB handshake
# Every path between the two clocks belongs to the handshake. The held access stays still while
# the request passes a two-flop synchronizer into clk, and the held answer stays still while the
# acknowledge passes back, so these paths need only a bound of one clk period on their wires and
# no hold check.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
