# Picture of a layout
source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(DEF_FILE)
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
