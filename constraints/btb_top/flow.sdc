# Lowland-BTB top, layout constraints

# Functional timing with scan_en and test_mode left free, so that placement and repair also see
# the scan shift paths and fix their hold. Sign-off's modes hold both pins by case analysis.
source [file join [file dirname [info script]] func_timing.sdc]
