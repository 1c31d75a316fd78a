# Global routing guides and the router's gcell grid of a level, for the congestion map
source [file join [file dirname [info script]] common.tcl]

read_lefs
read_db $::env(IN_DB)
write_guides $::env(GUIDE_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$::env(IN_DB) holds no gcell grid: it was saved before global routing" }
set out [open $::env(GRID_FILE) w]

# Die and macros
set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Gcell origins
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "columns $columns"
puts $out "rows $rows"

# Tracks and usage
# The router keeps, for every gcell and layer, its tracks across the gcell's east edge (north
# edge on a vertical layer) and their usage, which counts the tracks that obstructions and power
# straps take along with the wires. Layers without tracks are not routed and are left out.
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set capacity {}
    set usage {}
    set total 0
    for {set y 0} {$y < [llength $rows]} {incr y} {
        set capacity_row {}
        set usage_row {}
        for {set x 0} {$x < [llength $columns]} {incr x} {
            set tracks [expr {int([$grid getCapacity $layer $x $y])}]
            lappend capacity_row $tracks
            lappend usage_row [expr {int([$grid getUsage $layer $x $y])}]
            incr total $tracks
        }
        lappend capacity $capacity_row
        lappend usage $usage_row
    }
    if {$total == 0} continue
    puts $out "layer [$layer getName] [$layer getDirection]"
    foreach capacity_row $capacity usage_row $usage {
        puts $out "capacity $capacity_row"
        puts $out "usage $usage_row"
    }
}
close $out
puts "Congestion grid: [llength $columns] x [llength $rows] gcells in $::env(GRID_FILE)"
