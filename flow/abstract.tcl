# Bank abstract for the top: LEF and one corner's Liberty of the routed bank

# The flow itself times SS and FF. The typical view reads the TT libraries in place of the SS ones.
set view_corner slow
if {[info exists ::env(CORNER)]} { set view_corner $::env(CORNER) }
if {$view_corner eq "typical"} { set ::env(CORNER) slow }
source [file join [file dirname [info script]] common.tcl]
if {$view_corner eq "typical"} {
    set corner typical
    set cell_libs [lmap lib $cell_libs { string map {_SS_ _TT_} $lib }]
}

read_libraries
read_db $::env(IN_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$view_corner.spef
read_spef $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$view_corner.spef

# The timing model would count the input driving cell into every arc, so the SDC leaves it out.
# The clock is propagated through the bank's tree, whose latency the model carries.
set ::without_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set abstract_dir $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef

    # The abstract states no symmetry, and the top mirrors its east banks.
    set file [open $abstract_dir/$design.lef]
    set text [read $file]
    close $file
    if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} { error "No CLASS BLOCK in the abstract" }

    # Pins clear of the obstructions
    # The bloated obstructions cover the whole die, pins included, and the top could not reach
    # them. On a pin layer the obstruction stops short of the pins, and the grid's own straps in
    # that band are obstructed one by one. They end a few nm past the die, as the cell rails do,
    # which the obstructions of the other layers keep.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set height [um [$die yMax]]
    set pin_depth {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] != [$die yMax]} { error "[$bterm getName] is not on the north edge" }
                set layer [[$box getTechLayer] getName]
                set depth [expr {$height - [um [$box yMin]]}]
                if {![dict exists $pin_depth $layer] || $depth > [dict get $pin_depth $layer]} { dict set pin_depth $layer $depth }
            }
        }
    }
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {![dict exists $pin_depth $layer] || [um [$wire yMax]] <= $height - [dict get $pin_depth $layer]} continue
                dict lappend straps $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" [um [$wire xMin]] \
                    [expr {$height - [dict get $pin_depth $layer]}] [um [$wire xMax]] [um [$wire yMax]]]
            }
        }
    }
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\nEND $design" $text]
    if {$start < 0 || $end < $start} { error "No obstructions in the abstract" }
    set lines {}
    set layer ""
    foreach line [split [string range $text $start+1 $end-1] \n] {
        if {[regexp {LAYER (\S+) ;} $line -> next]} {
            if {[dict exists $straps $layer]} { lappend lines {*}[lsort -unique [dict get $straps $layer]] }
            set layer $next
        } elseif {[dict exists $pin_depth $layer] && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            set line [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 [expr {min($y2, $height - [dict get $pin_depth $layer])}]]
        }
        lappend lines $line
    }
    if {[dict exists $straps $layer]} { lappend lines {*}[lsort -unique [dict get $straps $layer]] }
    set text [string replace $text $start+1 $end-1 [join $lines \n]]

    set file [open $abstract_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
}
