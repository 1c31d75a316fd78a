# Metal-only ECO, scratch session: route the touched nets around every other wire held fixed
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
    if {[$net getWire] ne "NULL"} { error "Touched net $name still has wires" }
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
set layers $::env(ECO_METAL_LAYERS)
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers
global_route -verbose
set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

write_def [file rootname $::env(OUT_DB)].def
set summary [open $reports/summary.txt w]
puts $summary "router_violations $violations"
puts $summary "held_nets $held"
close $summary
if {$violations > 0} { error "ECO route left $violations violations, see $reports/drc.rpt" }
