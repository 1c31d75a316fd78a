# Lowland-BTB bank, layout constraints

# Functional timing with scan_en left free, so that placement and repair also see the scan
# shift paths and fix their hold. Sign-off's modes hold it by case analysis.
source [file join [file dirname [info script]] func_timing.sdc]

# Test controls
# scan_en changes only between shift and capture, on the tester's 10 ns clock, so its own paths
# get the shift budget and not a functional cycle. It is driven 4 ns after an edge, takes 500 ps
# more across the top's strip, and is due at the next edge. The slew and load limits still give
# it a buffer tree.
set test_controls [get_ports scan_en]
set_input_delay {*}$core -max 4500 $test_controls
set_max_delay 10000 -from $test_controls
