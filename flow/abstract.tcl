# Bank abstract for the top: LEF and one corner's Liberty of the placed bank
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(IN_DB)

# The timing model would count the input driving cell into every arc, so the SDC leaves it out.
set ::without_port_drivers 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set abstract_dir $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef

    # The abstract states no symmetry, and the top mirrors its east banks.
    set file [open $abstract_dir/$design.lef]
    set text [read $file]
    close $file
    if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} { error "No CLASS BLOCK in the abstract" }
    set file [open $abstract_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
}
