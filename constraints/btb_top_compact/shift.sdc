# Lowland-BTB top, compact derivative, scan shift mode

source [file join [file dirname [info script]] .. btb_top shift.sdc]
