# Global route and repair on its parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
read_built_constraints {estimate_parasitics -placement}
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# A route with its output kept, and the total overflow of its last congestion table
proc route_overflow {log args} {
    log_begin $log
    global_route -verbose {*}$args
    log_end
    set file [open $log]
    set text [read $file]
    close $file
    puts $text
    if {![regexp {.*\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $text -> overflow]} {
        error "No congestion table in $log"
    }
    return $overflow
}

# Route
set reports $::env(REPORTS_DIR)
set first_overflow [route_overflow $reports/route.log -congestion_report_file $reports/congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
set before [list wns_before_repair_ps [format %.1f [worst_slack -max -scene slow]] \
    hold_wns_before_repair_ps [format %.1f [worst_slack -min]]]

# Repair
global_route -start_incremental
repair_design
repair_timing -setup
buffer_bare_ports
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
set overflow [route_overflow $reports/incremental.log -end_incremental -congestion_report_file $reports/congestion.rpt]
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_stage_summary groute [list overflow_first $first_overflow overflow $overflow {*}$before]
save_stage
