# Placement: timing-driven global placement, repair, detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage
