# Flat timing figures against the open items in signoff/pending
# usage: tclsh scripts/check_flat_timing.tcl PENDING SUMMARY
# As for each level's own slack, a negative slack passes only where the list names flat-setup
# or flat-hold, and a listed row whose slack is met fails.

lassign $argv pending_file summary_file
set modes {func shift}
set corners {SS FF}

set listed {}
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend listed [lindex $line 0]
}
close $handle

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

if {![file exists $summary_file]} {
    fail "$summary_file: missing"
    exit 1
}
set figures [dict create]
set handle [open $summary_file]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
        fail "$summary_file: line not understood: $line"
        continue
    }
    dict set figures {*}$line
}
close $handle

# Every corner and mode must be there, each figure a number
set worst [dict create]
foreach mode $modes {
    foreach corner $corners {
        set tag ${mode}_$corner
        foreach key [list flat_unannotated_$tag {*}[concat {*}[lmap check {setup hold} {
            list flat_${check}_wns_ps_$tag flat_${check}_tns_ps_$tag flat_${check}_failing_$tag
        }]]] {
            if {![dict exists $figures $key]} {
                fail "$key: missing"
            } elseif {![string is double -strict [dict get $figures $key]]} {
                fail "$key: not a number"
            }
        }
        if {[dict exists $figures flat_unannotated_$tag] && [dict get $figures flat_unannotated_$tag] != 0} {
            fail "flat_unannotated_$tag: [dict get $figures flat_unannotated_$tag] drivers without parasitics"
        }
        foreach check {setup hold} {
            set key flat_${check}_wns_ps_$tag
            if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} continue
            set slack [dict get $figures $key]
            if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $tag]
            }
        }
    }
}

foreach check {setup hold} {
    if {![dict exists $worst $check]} continue
    lassign [dict get $worst $check] slack tag
    set row flat-$check
    set open [expr {$slack < 0}]
    set named [expr {$row in $listed}]
    if {$open && !$named} {
        fail "$row: $slack ps ($tag) and not listed in $pending_file"
    } elseif {!$open && $named} {
        fail "$row: listed in $pending_file but met ($slack ps at $tag)"
    } else {
        puts "pass $row: $slack ps ($tag)[expr {$named ? " (listed)" : ""}]"
    }
}
exit [expr {$failures > 0}]
