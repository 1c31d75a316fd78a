# Placement: timing-driven global placement, repair, detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells
# Repairs choose among the cells that synthesis may use. Its flops are scan twins by now, and
# these may be sized and swapped to another threshold voltage as the flops could be.
set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use [lmap twin [dict values $scan_twins] { string cat $twin _ASAP7_75t_* }]

# Relay buffers
if {[info exists relay_outputs]} {
    source [file join [file dirname [info script]] relays.tcl]
}

# Placement regions
# The request bus fans out to all four banks and their results meet at one select, so the
# registers at both ends must sit halfway along the strip, while the update and slot ports'
# registers belong above their pins. Left alone, the placer pulls the hub west and the port
# registers east, and the far wires miss the clock. A first placement holds these registers in
# regions, made here because the scan swap makes the flops anew. Cells outside a group stay
# outside its region, so the regions then go and an incremental placement lets the logic
# around the registers settle.
if {[info exists placement_regions]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip_bottom 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} { set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}] }
    }
    set halo [expr {round($bank_halo * [$block getDbUnitsPerMicron])}]
    # A span of four gives the region's bottom and top in um as well; the strip is the default.
    foreach {name span patterns} $placement_regions {
        lassign $span from to bottom top
        set y1 [expr {$bottom eq "" ? $strip_bottom + $halo : round($bottom * [$block getDbUnitsPerMicron])}]
        set y2 [expr {$top eq "" ? [$die yMax] : round($top * [$block getDbUnitsPerMicron])}]
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round($from * [$die xMax])}] $y1 [expr {round($to * [$die xMax])}] $y2
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {!$members} { error "No instance matches the patterns of region $name" }
        puts "Region $name: $members instances"
    }
    global_placement -density $place_density
    foreach {name span patterns} $placement_regions {
        set region [$block findRegion $name]
        foreach group [$region getGroups] { odb::dbGroup_destroy $group }
        odb::dbRegion_destroy $region
    }
}

# Global placement and buffer trees
global_placement -timing_driven -density $place_density {*}[expr {[info exists placement_regions] ? "-incremental" : ""}]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] stitch.tcl]
estimate_parasitics -placement
repair_design

# Setup repair
# Hold gets no margin here, since it is repaired again behind the clock tree.
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage
