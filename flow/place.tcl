# Placement: timing-driven global placement, repair, detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells
# Repairs choose among the cells that synthesis may use. Its flops are scan twins by now, and
# these may be sized and swapped to another threshold voltage as the flops could be.
set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use [lmap twin [dict values $scan_twins] { string cat $twin _ASAP7_75t_* }]

# Global placement and buffer trees
global_placement -timing_driven -density $place_density

# The hub region has steered global placement. Repair and clock buffers join no group, and the
# legalizer would push every cell outside a group out of its region, so the region goes now.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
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
