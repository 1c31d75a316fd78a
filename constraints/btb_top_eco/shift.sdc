# Lowland-BTB top, ECO revision, scan shift mode

# Shift timing is the base's, since the revision moves no scan pin.
source [file join [file dirname [info script]] .. btb_top shift.sdc]
