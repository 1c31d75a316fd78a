# What one mode's SDC leaves unconstrained on a routed level, and its worst slack at SS and FF
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

# The mode's own SDC counts its port budgets from the built tree, and sets loads that call for
# the parasitics to be read again. A plain copy reads the same way.
proc read_parasitics {} {
    global scenes
    foreach scene [dict keys $scenes] {
        read_spef -corner $scene $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$scene.spef
    }
}
load_corners
read_parasitics
read_built_constraints read_parasitics

with_output_to_variable setup { check_setup -verbose }
set figures [open $::env(FIGURES) w]
foreach line [split $setup \n] {
    set line [string trim $line]
    if {$line ne ""} { puts $figures "check_setup $line" }
}
foreach clock [all_clocks] {
    puts $figures "period_[get_name $clock]_ps [format %.2f [get_property $clock period]]"
}
foreach scene [dict keys $scenes] {
    puts $figures "setup_wns_${scene}_ps [format %.2f [worst_slack -max -scene $scene]]"
    puts $figures "setup_tns_${scene}_ps [format %.2f [total_negative_slack -max -scene $scene]]"
    puts $figures "hold_wns_${scene}_ps [format %.2f [worst_slack -min -scene $scene]]"
    puts $figures "hold_tns_${scene}_ps [format %.2f [total_negative_slack -min -scene $scene]]"
}
close $figures
