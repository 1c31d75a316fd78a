# Detailed route and fill
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
read_built_constraints {estimate_parasitics -global_routing}

# Route
set reports $::env(REPORTS_DIR)
set route_args [list -output_drc $reports/drc.rpt -top_routing_layer $top_routing_layer -verbose 1]
detailed_route {*}$route_args

# Repair on extracted wires
# Hold at FF and the long wires of the top move by several ps from the global route's estimate.
# One round of repair on the extracted wires, placed and routed again where it changed cells.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
set before [list wns_before_repair_ps [format %.1f [worst_slack -max -scene slow]] \
    hold_wns_before_repair_ps [format %.1f [worst_slack -min]]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {[info exists slvt_recovery_margin]} {
    set recovered [recover_slvt $slvt_recovery_margin]
}
buffer_bare_ports
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# Fill
# Fill cells alone go in behind the router, since decap cells can break spacing to the wires.
# Blockages that cover site rows kept other cells out of them until now, and give way here,
# since the fill must cover every site.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            odb::dbBlockage_destroy $blockage
            break
        }
    }
}
filler_placement $fill_cells
check_placement
save_stage

# Timing on extracted wires
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $rules
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
write_stage_summary route [list router_violations $violations {*}$before]
