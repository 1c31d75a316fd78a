# Scan swap: every flop to its scan twin, scan enable on SE
source [file join [file dirname [info script]] common.tcl]

load_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, so the flop is made anew under its own name rather than swapped.
set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(.+)$} [$master getName] -> base flavor]} continue
    if {![$master isSequential]} continue
    if {![dict exists $scan_twins $base]} {
        if {[string match DFF* $base]} { lappend without_twin [$inst getName] }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavor] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $without_twin]} {
    error "[llength $without_twin] flops have no scan twin, such as [lrange $without_twin 0 4]"
}
puts "Scan swap: $swapped flops"

# Scan inputs stay open until the chains are stitched after placement.
save_stage
