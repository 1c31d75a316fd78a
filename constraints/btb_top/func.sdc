# Lowland-BTB top, functional mode

# Scan and test mode are off in functional use, which clocks every flop from its data input
# and lets the synchronized resets through.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] func_timing.sdc]
