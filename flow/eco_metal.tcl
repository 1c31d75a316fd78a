# Metal-only ECO, edit session: patch the connections and list the touched nets
source [file join [file dirname [info script]] common.tcl]

read_lefs
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Start state
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { string cat PIN/ [$bterm getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set start_instances [instance_states]
set start_pins [net_pins]

# Patch procedures
set touched [dict create]

proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "ECO patch: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO patch: $instance has no pin $pin" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "ECO patch: $instance/$pin is a supply pin" }
    return $iterm
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "ECO patch: net $name exists already" }
    odb::dbNet_create $block $name
    dict set ::touched $name 1
}

# Spare cells and their tie nets are dont_touch, which the database also holds against a change
# of connection. The mark is lifted for the change alone and then set again, so a spare in use
# stays protected from later repair, and so do the spares still tied to the same net.
proc without_dont_touch {objects script} {
    set marked [lmap object $objects { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $marked { $object setDoNotTouch 0 }
    uplevel 1 $script
    foreach object $marked { $object setDoNotTouch 1 }
}

proc eco_disconnect {instance pin} {
    set iterm [find_iterm $instance $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    dict set ::touched [$net getName] 1
    without_dont_touch [list [$iterm getInst] $net] { $iterm disconnect }
}

proc eco_connect {instance pin net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "ECO patch: no net $net_name" }
    eco_disconnect $instance $pin
    set iterm [find_iterm $instance $pin]
    without_dont_touch [list [$iterm getInst] $net] { $iterm connect $net }
    dict set ::touched $net_name 1
}

# Patch
# It runs in a scope of its own, so that its variables can't overwrite the session's.
set patch $::env(ECO_PATCH)
puts "ECO patch: $patch"
apply {{file} { source $file }} $patch

# Cells stay as they are
# Every instance of the start, fill and taps too, keeps its cell, place, orientation and status.
set end_instances [instance_states]
set faults {}
dict for {name state} $start_instances {
    if {![dict exists $end_instances $name]} {
        lappend faults "$name removed"
    } elseif {[dict get $end_instances $name] ne $state} {
        lassign $state master x y orient status
        lassign [dict get $end_instances $name] new_master new_x new_y new_orient new_status
        if {$new_master ne $master} { lappend faults "$name resized from $master to $new_master" }
        if {$new_x != $x || $new_y != $y || $new_orient ne $orient} { lappend faults "$name moved from ($x $y) $orient to ($new_x $new_y) $new_orient" }
        if {$new_status ne $status} { lappend faults "$name went from $status to $new_status" }
    }
}
dict for {name state} $end_instances {
    if {![dict exists $start_instances $name]} { lappend faults "$name added as [lindex $state 0]" }
}
if {[llength $faults]} {
    set shown [lrange $faults 0 9]
    if {[llength $faults] > 10} { lappend shown "and [expr {[llength $faults] - 10}] more" }
    error "ECO patch refused, a metal-only change keeps every cell: [join $shown {; }]"
}

# Touched nets
# A connection made past the procedures above still counts, since every net whose pins differ
# from the start is touched as well.
set end_pins [net_pins]
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} { dict set touched $name 1 }
}
dict for {name pins} $start_pins {
    if {![dict exists $end_pins $name]} { error "ECO patch removed net $name" }
}
set touched [lsort [dict keys $touched]]
if {![llength $touched]} { error "ECO patch $patch touches no net" }

# A touched net keeps its wires here. The scratch session routes only what it lacks and takes off
# the wire that led to a pin it lost.
set routed 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "ECO patch touches $name, a supply or special net" }
    if {[$net getWire] ne "NULL"} { incr routed }
}

set list [open $::env(REPORTS_DIR)/touched_nets.txt w]
puts $list [join $touched \n]
close $list
puts "ECO patch: [llength $touched] touched nets, $routed of them with wires"

write_def [file rootname $::env(OUT_DB)].def
