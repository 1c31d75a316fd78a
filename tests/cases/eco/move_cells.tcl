# Bad ECO: every Nth placed cell of a DEF moves one site east
# usage: tclsh move_cells.tcl IN.def OUT.def N

lassign $argv in_file out_file every
set site 54
set input [open $in_file]
set output [open $out_file w]
set inside 0
set count 0
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} { set inside 1 }
    if {[regexp {^END COMPONENTS} $line]} { set inside 0 }
    if {$inside && ![string match "*FILLER*" $line] && ![string match "*TAPCELL*" $line]
        && [regexp {^(.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$} $line -> head x tail]} {
        if {[incr count] % $every == 0} { set line "$head[expr {$x + $site}]$tail" }
    }
    puts $output $line
}
close $input
close $output
if {$count == 0} { error "$in_file: no placed cell" }
