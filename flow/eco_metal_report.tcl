# Metal-only ECO: the spliced DEF read back, with its checks and timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Read back
# Both corners as load_corners reads them, with the design from the DEF.
define_corners {*}[dict keys $scenes]
read_lefs
dict for {scene process} $scenes {
    foreach lib $cell_libs { read_liberty -corner $scene [string map [list _SS_ _${process}_] $lib] }
    read_liberty -corner $scene $sram_lib
    foreach lib [env_list ADDITIONAL_LIBS] { read_liberty -corner $scene [string map [list _slow.lib _$scene.lib] $lib] }
}
read_def $::env(DEF_FILE)
write_db $::env(OUT_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set list [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $list]] \n]
close $list
set list [open $::env(ROUTE_SUMMARY)]
set router_violations [dict get [read $list] router_violations]
close $list

# Design rules and antennas
# Design rules are checked in a box around each touched net, so that a short to a held wire
# would show here even if the router had missed it.
set drc_violations 0
set antenna_violations 0
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
close [open $reports/drc.rpt w]
foreach name $touched {
    set net [$block findNet $name]
    incr antenna_violations [check_antennas -net $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    drt::check_drc -output_file $reports/drc_net.rpt -marker_name eco_metal \
        -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set category [$block findMarkerCategory eco_metal]
    if {$category ne "NULL"} { incr drc_violations [$category getMarkerCount] }
    set file [open $reports/drc_net.rpt]
    set text [read $file]
    close $file
    if {$text ne ""} {
        set file [open $reports/drc.rpt a]
        puts $file "# $name\n$text"
        close $file
    }
}
file delete $reports/drc_net.rpt
puts "ECO check: $drc_violations design rule violations, $antenna_violations antenna violations"
if {$drc_violations > 0} { error "ECO layout has $drc_violations design rule violations, see $reports/drc.rpt" }

# Timing on extracted wires
set rules $platform/rcx_patterns.rules
read_built_constraints [list extract_parasitics -ext_model_file $rules]
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
report_checks -through [get_nets $touched] -path_delay max -group_path_count 20 -format end -digits 1 > $reports/touched.rpt
report_checks -through [get_nets $touched] -path_delay min -group_path_count 20 -format end -digits 1 >> $reports/touched.rpt
set figures [list router_violations $router_violations touched_nets [llength $touched] drc_violations $drc_violations \
    antenna_violations $antenna_violations]
foreach {kind name} {max touched_wns_ps min touched_hold_wns_ps} {
    set path [lindex [find_timing_paths -through [get_nets $touched] -path_delay $kind -sort_by_slack] 0]
    lappend figures $name [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}
write_stage_summary eco_metal $figures
