# Lowland-BTB top, compact derivative, layout constraints

source [file join [file dirname [info script]] .. btb_top flow.sdc]

# Scan inputs
# They change only in shift, on the tester's 10 ns clock, so like scan_en they get the shift
# budget here and not a functional cycle. Hold is still repaired on them.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
