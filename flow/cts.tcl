# Clock tree, port budgets at the mean arrival, setup and hold repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_corners
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Pins clear of fixed metal
# The floorplan places the pins before the power grid exists, so a few end up on or within two
# tracks of a strap of their own layer, or of a block's edge, and the router cannot reach them
# there, since wide metal needs more than the least spacing. Only these move, to free places in
# their region; the others are held. Pins that the floorplan fixed, such as the clock or those
# of a pin-order file, stay where they are.
set fixed {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict lappend fixed [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
        }
    }
}
# A pin beside a block also counts, on any layer, since its way down passes the block's obstructions.
set outlines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Metal counts when it lies across the pin's track within two pitches, and starts within 5 um of the pin along it.
set near [expr {5 * [$block getDbUnitsPerMicron]}]
set covered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "FIRM"} continue
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set metals $outlines
            if {[dict exists $fixed [$layer getName]]} { lappend metals {*}[dict get $fixed [$layer getName]] }
            set reach [expr {2 * [$layer getPitch]}]
            # Across the track first, then along it
            set order [expr {[$layer getDirection] eq "VERTICAL" ? {0 1 2 3} : {1 0 3 2}}]
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign [lmap index $order { lindex $pin $index }] px1 py1 px2 py2
            foreach metal $metals {
                lassign [lmap index $order { lindex $metal $index }] x1 y1 x2 y2
                if {$px2 + $reach > $x1 && $px1 - $reach < $x2 && max($y1 - $py2, $py1 - $y2) < $near} {
                    lappend covered $bpin
                    break
                }
            }
        }
    }
}
puts "Pins beside fixed metal: [llength $covered]"
if {[llength $covered]} {
    set statuses {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            dict set statuses $bpin [$bpin getPlacementStatus]
            if {$bpin ni $covered} { $bpin setPlacementStatus FIRM }
        }
    }
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
    dict for {bpin status} $statuses { $bpin setPlacementStatus $status }
}

# Port buffers
buffer_bare_ports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Tree
set clock_tree_options {}
if {[info exists ::env(CTS_OPTIONS_HOOK)]} { source $::env(CTS_OPTIONS_HOOK) }
clock_tree_synthesis -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file $::env(REPORTS_DIR)/tree.rpt

# Port budgets
read_built_constraints {estimate_parasitics -placement}

# Repair
repair_timing -setup
buffer_bare_ports
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_stage_summary cts {}
save_stage
