# Timing and area of the placed level
source [file join [file dirname [info script]] common.tcl]

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set timing $reports/timing.rpt.new
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set summary [open $reports/summary.txt w]
puts $summary "design $::env(DESIGN_NAME)"
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "fanout_violations [sta::max_fanout_violation_count]"
set block [ord::get_db_block]
set die [$block getDieArea]
puts $summary [format "die_width_um %.3f" [um [$die dx]]]
puts $summary [format "die_height_um %.3f" [um [$die dy]]]
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $summary "cells $cells"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]

# Power and static IR drop, estimates
# Cells toggle at the default activity with an ideal clock, every SRAM draws its full read
# rate and a bank what its own report gave.
set block_power {}
foreach file [env_list BLOCK_REPORTS] {
    set report [open $file]
    set fields [read $report]
    close $report
    dict set block_power [dict get $fields design] [expr {[dict get $fields power_mw] / 1000.0}]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    } elseif {[dict exists $block_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
    }
}
foreach {layer resistance} $pdn_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -source_type FULL }
    puts $text
    if {![regexp {Total power\s*:\s*(\S+)} $text -> power] || ![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop]} {
        error "No IR report for $net"
    }
    puts $summary "ir_drop_pct_$net $drop"
}
puts $summary [format "power_mw %.2f" [expr {1000.0 * $power}]]
close $summary

file rename -force $timing $reports/timing.rpt
