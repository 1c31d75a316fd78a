# Overflow and router violations of the routed levels
# usage: tclsh scripts/check_route.tcl LEVEL_DIR...
# Each level's global-route overflow and detailed-route violation count must be 0.

set failures 0
foreach level_dir $argv {
    foreach {stage figure} {groute overflow route router_violations} {
        set summary [file join $level_dir $stage summary.txt]
        set value ""
        if {[file exists $summary]} {
            set handle [open $summary]
            foreach line [split [read $handle] \n] {
                if {[lindex $line 0] eq $figure} { set value [lindex $line 1] }
            }
            close $handle
        }
        if {$value eq "0"} {
            puts "pass $level_dir $figure 0"
        } else {
            puts "FAIL $level_dir $figure [expr {$value eq "" ? "missing" : $value}]"
            incr failures
        }
    }
}
exit [expr {$failures > 0}]
