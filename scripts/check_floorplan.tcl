# Floorplan check of a placed level against the flow's settings and the level's limits
source [file join [file dirname [info script]] .. flow common.tcl]

read_lefs
read_def $::env(DEF_FILE)

set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc listing {faults} {
    set shown [join [lrange $faults 0 4] "; "]
    if {[llength $faults] > 5} { append shown " and [expr {[llength $faults] - 5}] more" }
    return $shown
}

proc box {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc bloat {box margin} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc clip {box limit} {
    lassign $box x1 y1 x2 y2
    lassign $limit lx1 ly1 lx2 ly2
    list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

# Area of a union of boxes, on the grid of their edges
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach b $boxes {
        lassign $b x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
            foreach b $boxes {
                if {[overlaps $cell $b]} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc layer_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Limits of the level
# LEVEL names a level whose limits differ from its design's, such as the compact derivative.
set level $design
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} { set level $::env(LEVEL) }
set limits_file [file join [file dirname [info script]] .. signoff $level.limits.toml]
set limits [open $limits_file]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> limit_supply_layer]} {
    error "No routing layers in $limits_file"
}
set max_die_area ""
foreach table [split [string map {"\n\[" \x01} $text] \x01] {
    if {[regexp {\nfigure\s*=\s*"die_area_um2"} $table]} { regexp {\nmax\s*=\s*([0-9.]+)} $table -> max_die_area }
}
if {$max_die_area eq ""} { error "No die area goal in $limits_file" }

# Macros
set srams {}
set banks {}
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        lappend srams [$inst getName]
    } elseif {[info exists bank_master] && $master eq $bank_master} {
        lappend banks [$inst getName]
    } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] && ![string match DECAP* $master]} {
        lappend cells $inst
    }
}
set srams [lsort -dictionary $srams]
set banks [lsort -dictionary $banks]
set keepouts {}
foreach name $srams {
    lappend keepouts [clip [bloat [box [[$block findInst $name] getBBox]] $sram_halo] [box $core]]
}

# Utilization
if {[info exists utilization]} {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box $core] x1 y1 x2 y2
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $keepouts]}]
    set value [expr {100.0 * $cell_area / $free}]
    verdict utilization [expr {abs($value - $utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of %.1f um2 outside the SRAM keep-outs, %.1f +- %.1f wanted" $value $free $utilization $utilization_tolerance]
}

# Threshold voltages
# The specification allows SLVT for at most a quarter of the cells.
set max_slvt_share 25.0
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict slvt_share [expr {[llength $cells] > 0 && $share <= $max_slvt_share}] \
    [format "%.1f%% of %d cells are SLVT, at most %.1f%%" $share [llength $cells] $max_slvt_share]

# Outline
lassign [box $die] die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set die_area [expr {$die_width * $die_height}]
verdict die_area [expr {$die_area <= $max_die_area}] \
    [format "outline %.3f x %.3f um, %.1f um2, at most %s from [file tail $limits_file]" $die_width $die_height $die_area $max_die_area]

set bounds {}
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set aspect_ok 1
if {[info exists min_aspect]} {
    lappend bounds "at least $min_aspect"
    if {$aspect < $min_aspect} { set aspect_ok 0 }
}
if {[info exists max_aspect]} {
    lappend bounds "at most $max_aspect"
    if {$aspect > $max_aspect} { set aspect_ok 0 }
}
if {[llength $bounds]} {
    verdict aspect $aspect_ok [format "aspect %.2f, %s" $aspect [join $bounds " and "]]
}

# Channels
# Banks that share a south edge form a row. Neighbours in a row, and neighbouring rows, must
# stand apart by a channel wider than 0 and at most max_channel, and the lowest row stands on
# the south edge.
if {[llength $banks]} {
    set rows [dict create]
    foreach name $banks {
        set bank [box [[$block findInst $name] getBBox]]
        dict lappend rows [format %.3f [lindex $bank 1]] $bank
    }
    set wanted_rows [expr {[info exists bank_rows] ? $bank_rows : 1}]
    set faults {}
    set in_rows {}
    set between_rows {}
    set below {}
    foreach bottom [lsort -real [dict keys $rows]] {
        set row [lsort -real -index 0 [dict get $rows $bottom]]
        for {set i 1} {$i < [llength $row]} {incr i} {
            set width [format %.3f [expr {[lindex $row $i 0] - [lindex $row $i-1 2]}]]
            lappend in_rows $width
            if {$width <= 0 || $width > $max_channel} { lappend faults "$width um between banks in the row at $bottom um" }
        }
        if {[llength $below]} {
            set top_of_below [tcl::mathfunc::max {*}[lmap bank $below { lindex $bank 3 }]]
            set width [format %.3f [expr {$bottom - $top_of_below}]]
            lappend between_rows $width
            if {$width <= 0 || $width > $max_channel} { lappend faults "$width um under the row at $bottom um" }
        } elseif {abs($bottom - $die_y1) > 1e-6} {
            lappend faults "the lowest row stands $bottom um above the south edge"
        }
        set below $row
    }
    set rows_text "[dict size $rows] [expr {[dict size $rows] == 1 ? "row" : "rows"}]"
    if {[dict size $rows] != $wanted_rows} { lappend faults "the banks stand in $rows_text, not $wanted_rows" }
    set detail "[llength $banks] banks in $rows_text, channels [join $in_rows { }] um in a row"
    if {[llength $between_rows]} { append detail " and [join $between_rows { }] um between them" }
    append detail ", at most $max_channel"
    if {[llength $faults]} { set detail "[listing $faults]; $detail" }
    verdict channels [expr {![llength $faults]}] $detail
}

# SRAM pairs
# Each pair stands on the south edge, its west SRAM mirrored, with the corridor between their pin edges.
set faults {}
foreach {west east} $srams {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    lassign [box [$west_inst getBBox]] wx1 wy1 wx2 wy2
    lassign [box [$east_inst getBBox]] ex1 ey1 ex2 ey2
    if {[$west_inst getOrient] ne "MY"} { lappend faults "$west is [$west_inst getOrient], not MY" }
    if {[$east_inst getOrient] ne "R0"} { lappend faults "$east is [$east_inst getOrient], not R0" }
    if {abs($wy1 - $die_y1) > 1e-6 || abs($ey1 - $die_y1) > 1e-6} { lappend faults "$west and $east are not both on the south edge" }
    set corridor [expr {$ex1 - $wx2 - 2 * $sram_halo}]
    if {abs($corridor - $sram_corridor) > 0.5} { lappend faults [format "corridor of %.2f um between $west and $east" $corridor] }
}
if {[llength $srams] % 2} { lappend faults "[llength $srams] SRAMs do not form pairs" }
verdict sram_orientation [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [listing $faults] : "[llength $srams] SRAMs in [expr {[llength $srams] / 2}] facing pairs"}]

# Bank orientation
# With mirror_east_banks, the banks east of the middle of the bank field are mirrored (MY).
if {[llength $banks]} {
    set boxes [lmap name $banks { box [[$block findInst $name] getBBox] }]
    set middle [expr {([tcl::mathfunc::min {*}[lmap bank $boxes { lindex $bank 0 }]] +
        [tcl::mathfunc::max {*}[lmap bank $boxes { lindex $bank 2 }]]) / 2}]
    set faults {}
    foreach name $banks bank $boxes {
        set east [expr {([lindex $bank 0] + [lindex $bank 2]) / 2 > $middle}]
        set wanted [expr {$mirror_east_banks && $east ? "MY" : "R0"}]
        set orient [[$block findInst $name] getOrient]
        if {$orient ne $wanted} { lappend faults "$name is $orient, not $wanted" }
    }
    verdict bank_orientation [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [listing $faults] : "[llength $banks] banks, [expr {$mirror_east_banks ? "the east ones in MY" : "all in R0"}]"}]
}

# Keep-outs
set faults {}
foreach name [concat $srams $banks] {
    set inst [$block findInst $name]
    set wanted [expr {$name in $srams ? $sram_halo : $bank_halo}]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend faults "$name has no halo"
        continue
    }
    foreach side [box $halo] {
        if {$side < $wanted - 1e-6} { lappend faults "$name has a halo side of $side um, under $wanted" }
    }
    set keepout [bloat [box [$inst getBBox]] $wanted]
    foreach row [$block getRows] {
        if {[overlaps [box [$row getBBox]] $keepout]} { lappend faults "row [$row getName] enters the keep-out of $name" }
    }
    foreach cell $cells {
        if {[overlaps [box [$cell getBBox]] $keepout]} { lappend faults "cell [$cell getName] stands in the keep-out of $name" }
    }
}
verdict keepouts [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [listing $faults] : "[llength [concat $srams $banks]] macros with halos, no rows or cells inside"}]

# Pin sides
# The top's pins are held to the specification's edges: fetch and prediction in the middle third
# of the north edge, the update bus and slot port in the west third of the south edge, and APB,
# scan, clocks and resets on the west edge. The I/O ECO revision takes the update bus to the
# east third. The bank's pins keep to its own rules.
if {[llength $banks]} {
    set third [expr {1.0 / 3}]
    set pin_rules [list \
        top $third [expr {2 * $third}] {fetch_* pred_*} \
        bottom 0.0 $third {upd_* slot_*} \
        left 0.0 1.0 {apb_* scan_* rst_n apb_rst_n test_mode}]
    if {[info exists ::env(REVISION)] && $::env(REVISION) eq "eco"} {
        set pin_rules [linsert $pin_rules 0 bottom [expr {2 * $third}] 1.0 {upd_*}]
    }
}

proc pin_rule {name} {
    global pin_rules clock_port clock_side
    if {$name eq $clock_port} { return [list $clock_side 0.0 1.0] }
    foreach {side from to patterns} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return [list $side $from $to] }
        }
    }
    return {}
}

set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set rule [pin_rule $name]
    if {![llength $rule]} {
        lappend faults "$name matches no pin rule"
        continue
    }
    lassign $rule side from to
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend faults "$name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            lassign [box $shape] x1 y1 x2 y2
            set layer [[$shape getTechLayer] getName]
            set on [dict create left [expr {abs($x1 - $die_x1) < 1e-6}] right [expr {abs($x2 - $die_x2) < 1e-6}] \
                bottom [expr {abs($y1 - $die_y1) < 1e-6}] top [expr {abs($y2 - $die_y2) < 1e-6}]]
            if {![dict get $on $side]} { lappend faults "$name is not on the $side edge" }
            if {$side in {top bottom}} {
                set position [expr {($x1 + $x2) / 2}]
                set length $die_width
                set layers $pin_ver_layers
            } else {
                set position [expr {($y1 + $y2) / 2}]
                set length $die_height
                set layers $pin_hor_layers
            }
            if {$position < $from * $length - 0.5 || $position > $to * $length + 0.5} {
                lappend faults [format "$name at %.2f um lies outside %.2f to %.2f um of the $side edge" $position [expr {$from * $length}] [expr {$to * $length}]]
            }
            if {$layer ni $layers} { lappend faults "$name is on $layer, not on $layers" }
        }
    }
}
verdict pin_sides [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [listing $faults] : "$signal_pins signal pins on their edges and layers"}]

# Pin order
# A level that places its pins from a file is held to it. PIN_ORDER names the file of another
# revision, such as the ECO's.
if {[info exists pin_order]} {
    if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} { set pin_order $::env(PIN_ORDER) }
    set tech [[ord::get_db] getTech]
    set tolerance [expr {max(round(0.001 * [$block getDbUnitsPerMicron]), [$tech getManufacturingGrid])}]
    set faults {}
    set listed {}
    if {[catch {read_pin_order $pin_order} entries]} {
        lappend faults $entries
        set entries {}
    }
    foreach entry $entries {
        lassign $entry edge offset layer name width depth
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend faults "$name is not a port"
            continue
        }
        set shapes {}
        foreach bpin [$bterm getBPins] { lappend shapes {*}[$bpin getBoxes] }
        if {[llength $shapes] != 1} {
            lappend faults "$name has [llength $shapes] pin shapes, not one"
            continue
        }
        set shape [lindex $shapes 0]
        set touches [dict create left [expr {[$shape xMin] == [$die xMin]}] right [expr {[$shape xMax] == [$die xMax]}] \
            bottom [expr {[$shape yMin] == [$die yMin]}] top [expr {[$shape yMax] == [$die yMax]}]]
        if {![dict get $touches $edge]} { lappend faults "$name is not on the $edge edge" }
        if {$edge in {top bottom}} {
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 - [$die xMin]}]
            set size [list [$shape getDX] [$shape getDY]]
        } else {
            set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0 - [$die yMin]}]
            set size [list [$shape getDY] [$shape getDX]]
        }
        if {abs($centre - $offset * [$block getDbUnitsPerMicron]) > $tolerance} {
            lappend faults [format "%s at %.3f um, the file says %.3f" $name [um $centre] $offset]
        }
        set drawn [[$shape getTechLayer] getName]
        if {$drawn ne $layer} { lappend faults "$name on $drawn, the file says $layer" }
        if {$width ne "" && (abs([lindex $size 0] - $width * [$block getDbUnitsPerMicron]) > $tolerance ||
            abs([lindex $size 1] - $depth * [$block getDbUnitsPerMicron]) > $tolerance)} {
            lappend faults [format "%s is %.3f by %.3f um, the file says %s by %s" $name [um [lindex $size 0]] [um [lindex $size 1]] $width $depth]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[llength $entries] && [$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
            lappend faults "[$bterm getName] is missing from $pin_order"
        }
    }
    verdict pin_order [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [listing $faults] : "[llength $entries] pins at the edges, offsets and layers of $pin_order"}]
}

# Routing layers
set faults {}
foreach {range kind} [list $signal_layers signal $clock_layers clock] {
    set upper [lindex [split $range -] end]
    if {[layer_level $upper] > [layer_level $limit_layer]} { lappend faults "$kind routing reaches $upper, above $limit_layer" }
}
if {$top_routing_layer ne $limit_layer} { lappend faults "top routing layer $top_routing_layer, the limits say $limit_layer" }
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$supply && $layer ne $limit_supply_layer} { lappend faults "supply pin [$bterm getName] on $layer, not $limit_supply_layer" }
            if {!$supply && [layer_level $layer] > [layer_level $limit_layer]} { lappend faults "pin [$bterm getName] on $layer, above $limit_layer" }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
        }
    }
}
foreach layer [dict keys $supply_layers] {
    if {[layer_level $layer] > [layer_level $limit_supply_layer]} { lappend faults "supply wires on $layer, above $limit_supply_layer" }
}
if {![dict exists $supply_layers $pdn_pin_layer]} { lappend faults "no supply straps on $pdn_pin_layer" }
# Over a bank the top can route only above the layers that the bank's abstract blocks.
foreach name $banks {
    set master [[$block findInst $name] getMaster]
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { dict set blocked [$layer getRoutingLevel] 1 }
    }
    for {set level 1} {$level < [layer_level $limit_layer]} {incr level} {
        if {![dict exists $blocked $level]} { lappend faults "$name leaves routing level $level open to the top" }
    }
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
verdict routing_layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [listing $faults] : "signals up to $limit_layer, supply pins on $limit_supply_layer, supply straps on [lsort [dict keys $supply_layers]], $routed routed signal nets"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
