# A placed top with fetch_valid moved 48 um east along the north edge, still inside its pin
# rule's span but off its place in the pin order
source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set shift [expr {round(48.0 * [$block getDbUnitsPerMicron])}]

set bterm [$block findBTerm fetch_valid]
set bpin [lindex [$bterm getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set box [list [expr {[$shape xMin] + $shift}] [$shape yMin] [expr {[$shape xMax] + $shift}] [$shape yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$box
$bpin setPlacementStatus $status

write_def $::env(OUT_DEF)
