# Pin order of a routed level, in the form that the floorplan reads
source [file join [file dirname [info script]] .. flow common.tcl]

read_lefs
read_def $::env(DEF_FILE)

set design $::env(DESIGN_NAME)
set revision $::env(REVISION)
set block [ord::get_db_block]
set die [$block getDieArea]

# Pins by edge and offset
set entries {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] { lappend shapes {*}[$bpin getBoxes] }
    if {[llength $shapes] != 1} { error "$name has [llength $shapes] pin shapes, not one" }
    set shape [lindex $shapes 0]
    set edges {}
    if {[$shape xMin] == [$die xMin]} { lappend edges left }
    if {[$shape yMax] == [$die yMax]} { lappend edges top }
    if {[$shape xMax] == [$die xMax]} { lappend edges right }
    if {[$shape yMin] == [$die yMin]} { lappend edges bottom }
    if {[llength $edges] != 1} { error "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no}}] die edge" }
    set edge [lindex $edges 0]
    if {$edge in {top bottom}} {
        set low [expr {[$shape xMin] - [$die xMin]}]
        set width [$shape getDX]
        set depth [$shape getDY]
    } else {
        set low [expr {[$shape yMin] - [$die yMin]}]
        set width [$shape getDY]
        set depth [$shape getDX]
    }
    # The centre is taken as pin_order_box takes it, from the low end and half the width rounded down.
    set centre [expr {$low + $width / 2}]
    lappend entries [list [lsearch $pin_edges $edge] $centre $edge [[$shape getTechLayer] getName] $name $width $depth]
}
set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 4 $entries]]]

# File
set sha [lindex [exec sha256sum $::env(DEF_FILE)] 0]
set channel [open $::env(OUT_FILE) w]
puts $channel "# $design pin order, $revision revision, taken from a routed layout by scripts/write_pin_order.tcl"
puts $channel "# Routed DEF sha256 $sha"
puts $channel "# EDGE OFFSET_UM LAYER PIN WIDTH_UM DEPTH_UM"
foreach entry $entries {
    lassign $entry rank centre edge layer name width depth
    puts $channel [format "%-6s %10.3f %s %-24s %.3f %.3f" $edge [um $centre] $layer $name [um $width] [um $depth]]
}
close $channel
puts "Pin order: [llength $entries] pins written to $::env(OUT_FILE)"
