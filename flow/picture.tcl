# Picture of a layout
source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(DEF_FILE)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
