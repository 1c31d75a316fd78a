# Lowland-BTB bank, functional mode

# Scan is off in functional use, which clocks every flop from its data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] func_timing.sdc]
