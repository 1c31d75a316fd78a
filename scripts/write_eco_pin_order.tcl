# ECO revision's pin order, from the base's
# The update pins stand on M7 above bank 2, where the bank leaves M7 to the top, between the
# top's M7 straps and from the west end of the east third, so that their wires stay short.

source [file join [file dirname [info script]] .. flow common.tcl]

read_lefs
read_db $::env(IN_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set layer_name M7
set layer [[ord::get_db_tech] findLayer $layer_name]
set moved_pattern upd_*
set clearance 0.2
set track_step 3

# Base order
set base [open $::env(BASE_PINS)]
set header {}
set entries {}
while {[gets $base line] >= 0} {
    if {[string match "#*" $line]} { lappend header $line; continue }
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 4} { error "Unparsed pin order line: $line" }
    lappend entries $line
}
close $base
set moved [lsearch -all -inline -index 3 $entries $moved_pattern]
set moved [lsort -real -index 1 [lsearch -all -inline -index 0 $moved bottom]]
if {[llength $moved] != [llength [lsearch -all -inline -index 3 $entries $moved_pattern]]} {
    error "Not every $moved_pattern pin is on the south edge of the base"
}

# Straps that reach the south edge
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            if {[um [$wire yMin]] > 2.0 || [$wire getDX] > [$wire getDY]} continue
            lappend blocked [list [expr {[um [$wire xMin]] - $clearance}] [expr {[um [$wire xMax]] + $clearance}]]
        }
    }
}
if {![llength $blocked]} { error "No $layer_name strap reaches the south edge" }

# Free tracks of the east third
set grid [$block findTrackGrid $layer]
set origins [$grid getGridX]
set pitch [um [expr {[lindex $origins 1] - [lindex $origins 0]}]]
set first [um [lindex $origins 0]]
set start [expr {$width * 2.0 / 3.0}]
set index [expr {int(ceil(($start - $first) / $pitch))}]
set offsets {}
while {[llength $offsets] < [llength $moved]} {
    set x [expr {$first + $index * $pitch}]
    if {$x > $width - 1.0} { error "The east third has too few free $layer_name tracks" }
    set free 1
    foreach span $blocked {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set free 0; break }
    }
    if {$free} {
        lappend offsets [format %.3f $x]
        incr index $track_step
    } else {
        incr index
    }
}

# New order
# A moved pin takes the size of the base's pins on the same layer.
set size [lrange [lsearch -inline -index 2 [lsearch -all -inline -regexp $entries {^\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+$}] $layer_name] 4 5]
if {[llength $size] != 2} { error "No $layer_name pin with a size in $::env(BASE_PINS)" }
set kept [lmap entry $entries { if {[string match $moved_pattern [lindex $entry 3]]} continue; set entry }]
foreach entry $moved offset $offsets {
    lappend kept [list bottom $offset $layer_name [lindex $entry 3] {*}$size]
}
set kept [lsort -command {apply {{a b} {
    set rank {left 0 top 1 right 2 bottom 3}
    set order [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
    if {$order == 0} { set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}] }
    return $order
}}} $kept]

set out [open $::env(OUT_FILE) w]
puts $out "# Lowland-BTB top, ECO revision's pin order, written by scripts/write_eco_pin_order.tcl"
puts $out "# from the base's order with the update pins on $layer_name in the east third of the south edge"
puts $out "# EDGE OFFSET_UM LAYER PIN WIDTH_UM DEPTH_UM"
foreach entry $kept { puts $out [format "%-6s %10s %-3s %-25s %s" {*}[lrange $entry 0 3] [join [lrange $entry 4 end] " "]] }
close $out
puts "[llength $moved] pins from [lindex $offsets 0] to [lindex $offsets end] um"
