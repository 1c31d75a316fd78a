# Netlist of a placed or routed level, for the equivalence check
source [file join [file dirname [info script]] common.tcl]

read_lefs
read_db $::env(IN_DB)
write_verilog -remove_cells [list $tap_master] [file rootname $::env(OUT_DB)].v
