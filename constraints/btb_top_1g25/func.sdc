# Lowland-BTB top, 1.25 GHz grade, functional mode

set ::core_period_ps 800

source [file join [file dirname [info script]] .. btb_top func.sdc]

# Scan inputs
# scan_in reaches only the scan inputs of flops, which scan_en at 0 deselects, so no functional
# path starts there. The equivalence proof of the routed netlist, made with scan_en held at 0,
# shows that no output or register depends on scan_in. Bank 3's chain input crosses the whole
# strip, and without this exception it would be timed as a one-cycle path.
set_false_path -from [get_ports {scan_in[*]}]
