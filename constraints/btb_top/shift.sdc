# Lowland-BTB top, scan shift mode (ps, fF)

# The core clock's period bounds the reset and crossing wires, as in functional mode.
if {![info exists ::core_period_ps]} { set ::core_period_ps 847 }

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift takes every flop from its scan input, and test mode holds the synchronized resets off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Ports
# The tester drives and samples every port 4 ns from the edge. APB and chain 3 are on apb_clk.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {rst_n apb_rst_n}} continue
    if {[string match apb_p* $name] || $name in {scan_in[3] scan_out[3]}} { set reference $apb } else { set reference $core }
    set way [get_property $port direction]
    set_${way}_delay {*}$reference -max 4000 $port
    set_${way}_delay {*}$reference -min 0 $port
}

# Resets
# rst_n and apb_rst_n are asynchronous at the pins and feed only reset synchronizers. We bound
# their wires as in functional mode and drop hold, which a synchronizer does not need.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB handshake
# Every path between the two clocks belongs to the handshake, whose held fields stay still while
# its request or acknowledge passes a two-flop synchronizer. The bound is kept from functional
# mode.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
