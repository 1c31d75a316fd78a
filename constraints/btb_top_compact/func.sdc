# Lowland-BTB top, compact derivative, functional mode

source [file join [file dirname [info script]] .. btb_top func.sdc]

# Scan inputs
# scan_in reaches only the scan inputs of flops, which scan_en at 0 deselects, so no functional
# path starts there. The equivalence proof of the routed netlist, made with scan_en held at 0,
# shows that no output or register depends on scan_in. The south banks' chain inputs run over
# the north banks on M7, and without this exception they would be timed as one-cycle paths.
set_false_path -from [get_ports {scan_in[*]}]
