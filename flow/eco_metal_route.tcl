# Metal-only ECO, scratch session: route what the touched nets lack, every other wire held fixed
source [file join [file dirname [info script]] common.tcl]

# The session reads the patched DEF, because one loaded from the .odb crashes once its nets
# are made special.
read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set list [open $::env(TOUCHED_NETS)]
set touched [dict create]
foreach name [split [string trim [read $list]] \n] { dict set touched $name 1 }
close $list
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "Touched net $name is not in $::env(DEF_FILE)" }
}

# Held nets
# The router moves the wires of nets that it was not asked to route, even with FIXED wires or
# dont_touch. Each other net becomes special instead, with its wires as special wires, which
# both routers take as fixed shapes. Its regular wires go, as this database is a scratch copy.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
puts "ECO route: $held nets held, [dict size $touched] to route"

# Route
# A touched net keeps its wires. The router loads them, routes only the branches to new pins
# and drops the wire that led to a lost pin.
set layers $::env(ECO_METAL_LAYERS)
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers
global_route -verbose

# Kept wire above the range
# The router routes a net anew if it has wire above its top layer, so the top goes up to the
# highest kept wire (M7 for the read bit's net). A blockage on the cut layer just above the range
# then keeps new wire below it. It covers the touched cells and 20 um around them, with a hole at
# each cut already there, since a cut under the blockage counts as a violation.
set tech [ord::get_db_tech]
set range_top [$tech findLayer $top_layer]
set route_top $range_top
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > [$route_top getRoutingLevel]} { set route_top $layer }
    }
}

set blockages {}
if {$route_top ne $range_top} {
    set cut_layer [$range_top getUpperLayer]

    # Region
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set cells [lsort -unique [concat {*}[lmap name [dict keys $touched] { lmap iterm [[$block findNet $name] getITerms] { $iterm getInst } }]]]
    set region [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
    foreach cell $cells {
        set box [$cell getBBox]
        lassign $region x1 y1 x2 y2
        set region [list [expr {min($x1, [$box xMin] - $reach)}] [expr {min($y1, [$box yMin] - $reach)}] \
            [expr {max($x2, [$box xMax] + $reach)}] [expr {max($y2, [$box yMax] + $reach)}]]
    }
    lassign $region x1 y1 x2 y2
    set region [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]

    # A hole is the cut and 60 nm around it: wider than the cut spacing to the blockage (34 nm)
    # and too narrow for a second cut beside it.
    set clearance [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
    set holes {}
    proc add_holes {via x y} {
        lassign $::region x1 y1 x2 y2
        set clearance $::clearance
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $::cut_layer} continue
            set hole [list [expr {max($x1, $x + [$box xMin] - $clearance)}] [expr {max($y1, $y + [$box yMin] - $clearance)}] \
                [expr {min($x2, $x + [$box xMax] + $clearance)}] [expr {min($y2, $y + [$box yMax] + $clearance)}]]
            if {[lindex $hole 0] < [lindex $hole 2] && [lindex $hole 1] < [lindex $hole 3]} { lappend ::holes $hole }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} { add_holes [$shape getTechVia] {*}[$shape getViaXY] }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                add_holes $via {*}[$box getViaXY]
            }
        }
    }

    # Strips between the holes' edges, each blocked where no hole is
    set holes [lsort -integer -index 1 $holes]
    set edges [lsort -integer -unique [concat $x1 $x2 {*}[lmap hole $holes { list [lindex $hole 0] [lindex $hole 2] }]]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set bottom $y1
        foreach hole $holes {
            lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
            if {$hole_x2 <= $left || $hole_x1 >= $right} continue
            if {$hole_y1 > $bottom} { lappend blockages [odb::dbObstruction_create $block $cut_layer $left $bottom $right $hole_y1] }
            set bottom [expr {max($bottom, $hole_y2)}]
        }
        if {$bottom < $y2} { lappend blockages [odb::dbObstruction_create $block $cut_layer $left $bottom $right $y2] }
    }
    puts "ECO route: kept wire up to [$route_top getName], [$cut_layer getName] blocked around [llength $holes] cuts"
}

set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer [$route_top getName] -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
write_def [file rootname $::env(OUT_DB)].def
set summary [open $reports/summary.txt w]
puts $summary "router_violations $violations"
puts $summary "held_nets $held"
close $summary
if {$violations > 0} { error "ECO route left $violations violations, see $reports/drc.rpt" }
