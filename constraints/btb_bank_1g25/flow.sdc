# Lowland-BTB bank, 1.25 GHz grade, layout constraints

set ::core_period_ps 800

source [file join [file dirname [info script]] .. btb_bank flow.sdc]
