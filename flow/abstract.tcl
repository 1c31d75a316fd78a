# Abstract of a routed level: its LEF, and one corner's Liberty and SPEF

# The flow itself times SS and FF. The typical view reads the TT libraries in place of the SS ones.
set view_corner slow
if {[info exists ::env(CORNER)]} { set view_corner $::env(CORNER) }
if {$view_corner eq "typical"} { set ::env(CORNER) slow }
source [file join [file dirname [info script]] common.tcl]
if {$view_corner eq "typical"} {
    set corner typical
    set cell_libs [lmap lib $cell_libs { string map {_SS_ _TT_} $lib }]
}

# A hardened block inside comes with one view per corner.
set ::env(ADDITIONAL_LIBS) [lmap lib [env_list ADDITIONAL_LIBS] { string map [list _slow.lib _$view_corner.lib] $lib }]
read_libraries
read_db $::env(IN_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$view_corner.spef
read_spef $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$view_corner.spef

# The timing model would count the input driving cell into every arc, so the SDC leaves it out.
# The clock is propagated through the level's own tree, whose latency the model carries.
set ::without_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set abstract_dir $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib

# LEF, written once with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
    set file [open $abstract_dir/$design.lef]
    set text [read $file]
    close $file

    # The top mirrors its east banks, so the bank's abstract allows it. The others state no symmetry.
    set bank_abstract [expr {$design eq "btb_bank"}]
    if {$bank_abstract && ![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
        error "No CLASS BLOCK in the abstract"
    }

    # Pins clear of the obstructions
    # The bloated obstructions cover the whole die, pins included, and a router outside could not
    # reach them. On a pin layer the obstruction stops short of the pins along each edge that has
    # pins on that layer, and whatever lies in that band (the grid's straps, other nets' wires and
    # vias, macros) is obstructed shape by shape. Straps end a few nm past the die, as the cell
    # rails do, which the obstructions of the other layers keep. A net's own wires that touch its
    # pin are left open, since the pin is reached through them.
    # The bank's band keeps only the straps, as it had when the top was routed against it. A few of
    # the bank's own M5 wires reach into that band, and sign-off's DRC of the merged layout shows
    # the top's wires clear of them. Obstructing them changes the bank's LEF and reroutes the top.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set pin_depth {}
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set depths {}
                if {[$box yMax] == [$die yMax]} { lappend depths north [expr {$height - [um [$box yMin]]}] }
                if {[$box yMin] == [$die yMin]} { lappend depths south [um [$box yMax]] }
                if {[$box xMin] == [$die xMin]} { lappend depths west [um [$box xMax]] }
                if {[$box xMax] == [$die xMax]} { lappend depths east [expr {$width - [um [$box xMin]]}] }
                if {![llength $depths]} { error "[$bterm getName] is on no edge of the die" }
                foreach {edge depth} $depths {
                    if {![dict exists $pin_depth $layer $edge] || $depth > [dict get $pin_depth $layer $edge]} {
                        dict set pin_depth $layer $edge $depth
                    }
                }
                dict lappend pin_boxes [[$bterm getNet] getName] \
                    [list $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }

    # The part of a shape (um) inside each band of its layer goes into band_obstructions, unless
    # it touches one of the given pin boxes.
    set band_obstructions {}
    proc obstruct {layer x1 y1 x2 y2 {pins {}}} {
        global pin_depth width height band_obstructions
        if {![dict exists $pin_depth $layer]} return
        foreach pin $pins {
            lassign $pin pin_layer px1 py1 px2 py2
            if {$pin_layer eq $layer && $x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} return
        }
        dict for {edge depth} [dict get $pin_depth $layer] {
            lassign [list $x1 $y1 $x2 $y2] bx1 by1 bx2 by2
            switch $edge {
                north { set by1 [expr {max($y1, $height - $depth)}] }
                south { set by2 [expr {min($y2, $depth)}] }
                west { set bx2 [expr {min($x2, $depth)}] }
                east { set bx1 [expr {max($x1, $width - $depth)}] }
            }
            if {$bx2 > $bx1 && $by2 > $by1} {
                dict lappend band_obstructions $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" $bx1 $by1 $bx2 $by2]
            }
        }
    }

    # Special wires and their vias
    foreach net [$block getNets] {
        if {$bank_abstract && [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    set boxes [list $wire]
                } elseif {$bank_abstract} {
                    continue
                } else {
                    set boxes [$wire getViaBoxes]
                }
                foreach box $boxes {
                    obstruct [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
                }
            }
        }
    }

    if {!$bank_abstract} {
        # Signal wires and vias
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set pins [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    obstruct [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] $pins
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    obstruct [[$box getTechLayer] getName] [um [expr {$x + [$box xMin]}]] [um [expr {$y + [$box yMin]}]] \
                        [um [expr {$x + [$box xMax]}]] [um [expr {$y + [$box yMax]}]] $pins
                }
            }
        }

        # Macros and cells, over their whole outline on each layer that their master draws on
        set master_layers {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$master getName]
            if {![dict exists $master_layers $name]} {
                set layers [lmap box [$master getObstructions] { [$box getTechLayer] getName }]
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
                    }
                }
                dict set master_layers $name [lsort -unique $layers]
            }
            set box [$inst getBBox]
            foreach layer [dict get $master_layers $name] {
                obstruct $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
            }
        }
    }

    # Obstructions cut back from the pins, with the band's shapes at the end of each layer
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\nEND $design" $text]
    if {$start < 0 || $end < $start} { error "No obstructions in the abstract" }
    set lines {}
    set layer ""
    foreach line [split [string range $text $start+1 $end-1] \n] {
        if {[regexp {LAYER (\S+) ;} $line -> next]} {
            if {[dict exists $band_obstructions $layer]} { lappend lines {*}[lsort -unique [dict get $band_obstructions $layer]] }
            set layer $next
        } elseif {[dict exists $pin_depth $layer] && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            dict for {edge depth} [dict get $pin_depth $layer] {
                switch $edge {
                    north { set y2 [expr {min($y2, $height - $depth)}] }
                    south { set y1 [expr {max($y1, $depth)}] }
                    west { set x1 [expr {max($x1, $depth)}] }
                    east { set x2 [expr {min($x2, $width - $depth)}] }
                }
            }
            set line [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
        }
        lappend lines $line
    }
    if {[dict exists $band_obstructions $layer]} { lappend lines {*}[lsort -unique [dict get $band_obstructions $layer]] }
    set text [string replace $text $start+1 $end-1 [join $lines \n]]

    set file [open $abstract_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
}
