# Slack of the flow's last stage against the open items in signoff/pending
# usage: tclsh scripts/check_slack.tcl PENDING SUMMARY...
# A negative setup or hold slack passes only where signoff/pending lists LEVEL-setup or
# LEVEL-hold, and a listed row whose slack is met fails, so the list stays true.

lassign $argv pending_file
set summaries [lrange $argv 1 end]

set listed {}
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend listed [lindex $line 0]
}
close $handle

set failures 0
foreach summary $summaries {
    if {![file exists $summary]} {
        puts "FAIL $summary: missing"
        incr failures
        continue
    }
    set handle [open $summary]
    set figures [dict create]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $handle
    # setup and hold: the worst of the corners the stage reports
    set worst [dict create]
    dict for {key value} $figures {
        foreach {kind pattern} {setup {^wns(_slow|_fast)?_ps$} hold {^hold_wns(_slow|_fast)?_ps$}} {
            if {![regexp $pattern $key]} continue
            if {![string is double -strict $value]} {
                puts "FAIL $summary: $key is not a number"
                incr failures
                continue
            }
            if {![dict exists $worst $kind] || $value < [dict get $worst $kind]} { dict set worst $kind $value }
        }
    }
    foreach key {design setup hold} {
        if {$key eq "design" ? ![dict exists $figures design] : ![dict exists $worst $key]} {
            puts "FAIL $summary: no figure for $key"
            incr failures
        }
    }
    if {$failures} continue
    set level [dict get $figures design]
    foreach kind {setup hold} {
        set slack [dict get $worst $kind]
        set row $level-$kind
        set open [expr {$slack < 0}]
        set named [expr {$row in $listed}]
        if {$open && !$named} {
            puts "FAIL $row: $slack ps and not listed in $pending_file"
            incr failures
        } elseif {!$open && $named} {
            puts "FAIL $row: listed in $pending_file but met ($slack ps)"
            incr failures
        } else {
            puts "pass $row: $slack ps[expr {$named ? " (listed)" : ""}]"
        }
    }
}
exit [expr {$failures > 0}]
