# A derivative of the top whose north row of banks is moved up until the channel between the
# rows is ROW_CHANNEL um wide
source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
set bottoms [lsort -integer -unique [lmap inst $banks { [$inst getBBox] yMin }]]
if {[llength $bottoms] != 2} { error "the banks stand in [llength $bottoms] rows, not two" }
lassign $bottoms south north

# North row up by the difference
set south_top 0
foreach inst $banks {
    if {[[$inst getBBox] yMin] == $south} { set south_top [expr {max($south_top, [[$inst getBBox] yMax])}] }
}
set shift [expr {round($::env(ROW_CHANNEL) * $dbu) - ($north - $south_top)}]
foreach inst $banks {
    if {[[$inst getBBox] yMin] != $north} continue
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
    puts [format "%s moved up %.3f um" [$inst getName] [expr {double($shift) / $dbu}]]
}

write_def $::env(OUT_DEF)
