# Fills the eqcheck job template for one level:
#   tclsh tools/eqcheck_job.tcl -top T -clocks NAMES -lib FILES -findings FILE -budget S -threads N

set options [dict create {*}$argv]
set clocks [dict get $options -clocks]

# Each clock is listed. With two, eqcheck can't follow pulses across the crossing, so its
# control rule is off and the crossing rests on sign-off's own check.
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]

# Where the reference leaves values open, any value of the netlist is allowed there.
set golden_x free
set channel [open [dict get $options -findings]]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts stderr "eqcheck_job: the reference leaves values open ($line), so golden_x is dont_care"
        break
    }
}
close $channel

set channel [open [file join [file dirname [info script]] eqcheck_job.yaml]]
set job [read $channel]
close $channel
puts -nonewline [string map [list \
    @TOP@ [dict get $options -top] \
    @LIBERTY@ [join [dict get $options -lib] ", "] \
    @GOLDEN_X@ $golden_x \
    @CLOCKS@ [join $clocks ", "] \
    @CONTROL_RULE@ $control_rule \
    @BUDGET_S@ [dict get $options -budget] \
    @THREADS@ [dict get $options -threads]] $job]
