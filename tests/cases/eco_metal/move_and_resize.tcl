# Refused patch: one logic cell moved by a site and another resized, as no metal-only change may do

set block [ord::get_db_block]
set moved ""
set resized ""
foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller] || [string match TAP* [$master getName]]} continue
    set twin [[ord::get_db] findMaster [string map {x1_ x2_} [$master getName]]]
    if {$moved eq ""} {
        set moved $cell
    } elseif {$resized eq "" && [string match *x1_* [$master getName]] && $twin ne "NULL"} {
        set resized $cell
        break
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site_width}] $y
$resized swapMaster $twin
