# Plain SDC of one mode of a routed level, with its budgets and clock references resolved
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The port budgets count from the mean clock arrival at SS and FF, so both corners are loaded
# with their parasitics before the mode's SDC is read.
load_corners
foreach scene [dict keys $scenes] {
    read_spef -corner $scene $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$scene.spef
}
read_built_constraints {}

# Drivers name their cell without its library, whose name holds the corner, so that the file
# reads at any corner. The units are stated, since the numbers are in the kit's ps and fF.
set out [file rootname $::env(OUT_DB)].sdc
write_sdc -no_timestamp $out
set file [open $out]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text
if {![regsub -line {^current_design \S+$} $text "&\nset_units -time ps -capacitance fF" text]} {
    error "No current_design in $out"
}
set file [open $out w]
puts -nonewline $file $text
close $file
