# Reroute test: about twenty short nets, each load pin put back onto its own net, so only wires change

# Two-pin signal nets between standard cells, 2 to 8 um long on M2 to M4, in order along the strip.
# The nets are found rather than named, so that the test still runs after the base is rebuilt.
set block [ord::get_db_block]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < 2000 || [$wire getLength] > 8000} continue
    set low 1
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 4} { set low 0 }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} { set low 0 }
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {!$low || [llength $loads] != 1} continue
    set load [lindex $loads 0]
    lappend candidates [list [lindex [[$load getInst] getLocation] 0] [$net getName] [[$load getInst] getName] [[$load getMTerm] getName]]
}

set candidates [lsort -integer -index 0 $candidates]
set step [expr {max(1, [llength $candidates] / 20)}]
for {set index 0} {$index < [llength $candidates] && $index < 20 * $step} {incr index $step} {
    lassign [lindex $candidates $index] x net instance pin
    eco_connect $instance $pin $net
}
