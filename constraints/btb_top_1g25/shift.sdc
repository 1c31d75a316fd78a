# Lowland-BTB top, 1.25 GHz grade, scan shift mode

set ::core_period_ps 800

source [file join [file dirname [info script]] .. btb_top shift.sdc]
