# A placed bank with four floorplan faults: a turned SRAM, a cell in a halo, a pin on the wrong edge
# and too many SLVT cells
source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
lassign [lsort -dictionary $srams] west east

# West SRAM of the first pair turned back to R0, so its pins face the die edge
set inst [$block findInst $west]
set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$corner
$inst setPlacementStatus FIRM

# A logic cell moved into the halo above the east SRAM of that pair
set sram_box [[$block findInst $east] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [$sram_box xMin] [expr {[$sram_box yMax] + round(0.54 * $dbu)}]
        break
    }
}

# A request pin moved to the south edge
set bterm [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap bterm [$block getBTerms] { expr {[string match req_* [$bterm getName]] ? $bterm : [continue]} }]] 0]
set layer [[[ord::get_db] getTech] findLayer M5]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
set x [expr {[[$block getDieArea] xMax] / 2 + round(20.004 * $dbu)}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 84
$bpin setPlacementStatus PLACED

# Two cells in five swapped to their SLVT twin
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_[LR]$} $name -> base]} continue
    if {[incr count] % 5 >= 2} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

write_def $::env(OUT_DEF)
