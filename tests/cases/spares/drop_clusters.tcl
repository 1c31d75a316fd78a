# Bad spare coverage: a DEF with every spare cluster but the first KEEP removed
# usage: tclsh drop_clusters.tcl IN.def OUT.def KEEP
# The nets still name the removed cells, so the copy is only fit for the spare check.

if {[llength $argv] != 3 || ![string is integer -strict [lindex $argv 2]]} {
    puts stderr "usage: tclsh drop_clusters.tcl IN.def OUT.def KEEP"
    exit 2
}
lassign $argv in_file out_file keep

# Clusters in the input
set input [open $in_file]
set clusters [dict create]
set inside 0
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} { set inside 1 }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$inside && [regexp {^\s*-\s+spare_([^_\s]+)_\S+\s} $line -> cluster]} { dict incr clusters $cluster }
}
close $input
set names [lsort -dictionary [dict keys $clusters]]
if {[llength $names] <= $keep} {
    puts stderr "$in_file: [llength $names] spare clusters, none to drop when keeping $keep"
    exit 1
}
set dropped [lrange $names $keep end]
set removed 0
foreach cluster $dropped { incr removed [dict get $clusters $cluster] }

# Copy without the dropped clusters
set input [open $in_file]
set output [open $out_file w]
set inside 0
set skipping 0
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> count]} {
        set line "COMPONENTS [expr {$count - $removed}] ;"
        set inside 1
    } elseif {$inside && [regexp {^END COMPONENTS} $line]} {
        set inside 0
    } elseif {$inside} {
        if {!$skipping && [string match "*spare_*" $line] && [regexp {^\s*-\s+spare_([^_\s]+)_\S+\s} $line -> cluster]
            && $cluster in $dropped} {
            set skipping 1
        }
        if {$skipping} {
            # A record can run over several lines, up to its semicolon.
            if {[string match "*;" [string trimright $line]]} { set skipping 0 }
            continue
        }
    }
    puts $output $line
}
close $input
close $output
puts "dropped [llength $dropped] of [llength $names] spare clusters ($removed cells): [join $dropped { }]"
