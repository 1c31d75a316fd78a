#!/usr/bin/env tclsh
# Changed share of an ECO against its base
# Taps, fill, decap and macros are counted apart, as sign-off's placed_cells counts them. A
# resized cell that keeps its place is not a move, and removed cells are listed but not counted.

proc components {file} {
    set cells [dict create "" 0]
    set channel [open $file]
    set inside 0
    set record ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+\d+} $line]} { set inside 1 }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} break
        # Fill is only counted, which keeps a large layout quick to read.
        if {$record eq "" && [regexp {^\s*-\s+\S+\s+FILLER\S*\s.*;\s*$} $line]} {
            dict incr cells "" 1
            continue
        }
        append record " " [string trim $line]
        if {![string match "*;" $record]} continue
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);$} $record -> name master rest]} {
            error "$file: unparsed component: $record"
        }
        set place {}
        if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
            set place [list $x $y $orient]
        }
        dict set cells $name [list $master $place]
        set record ""
    }
    close $channel
    if {!$inside} { error "$file: no COMPONENTS section" }
    return $cells
}

# Macros stand outside the count as well: the SRAMs and, at the top, the banks.
proc kind {master} {
    foreach {pattern kind} {TAPCELL* tap FILLER* fill DECAP* decap fakeram_* macro btb_bank macro} {
        if {[string match $pattern $master]} { return $kind }
    }
    return cell
}

if {[llength $argv] != 4} {
    puts stderr "usage: eco_share.tcl LEVEL BASE.def ECO.def LIMIT_PCT"
    exit 2
}
lassign $argv level base_file eco_file limit
set base [components $base_file]
set eco [components $eco_file]

set counts [dict create base_fill [dict get $base ""]]
foreach {name entry} $base {
    if {$name ne ""} { dict incr counts base_[kind [lindex $entry 0]] }
}
set added 0
set moved 0
set resized 0
set removed 0
set macros_moved {}
foreach {name entry} $eco {
    if {$name eq ""} continue
    lassign $entry master place
    if {[kind $master] eq "macro" && (![dict exists $base $name] || [lindex [dict get $base $name] 1] ne $place)} {
        lappend macros_moved $name
    }
    if {[kind $master] ne "cell"} continue
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    lassign [dict get $base $name] base_master base_place
    if {$place ne $base_place} { incr moved }
    if {$master ne $base_master} { incr resized }
}
foreach {name entry} $base {
    if {$name ne "" && [kind [lindex $entry 0]] eq "cell" && ![dict exists $eco $name]} { incr removed }
}

set placed [dict get $counts base_cell]
if {$placed == 0} { error "$base_file: no placed cells" }
set share [expr {100.0 * ($added + $moved) / $placed}]
puts [format "%s: base placed cells %d (taps %d, fill %d, decap %d, macros %d apart)" $level $placed \
    [expr {[dict exists $counts base_tap] ? [dict get $counts base_tap] : 0}] \
    [expr {[dict exists $counts base_fill] ? [dict get $counts base_fill] : 0}] \
    [expr {[dict exists $counts base_decap] ? [dict get $counts base_decap] : 0}] \
    [expr {[dict exists $counts base_macro] ? [dict get $counts base_macro] : 0}]]
puts [format "%s: added %d, moved %d, resized %d, removed %d" $level $added $moved $resized $removed]
# Macros and banks stay at their base places.
if {[llength $macros_moved]} {
    puts "FAIL $level: macros not at their base places: [join $macros_moved { }]"
    exit 1
}
if {$share > $limit} {
    puts [format "FAIL %s: changed share %.2f%% of placed cells, above %s%%" $level $share $limit]
    exit 1
}
puts [format "PASS %s: changed share %.2f%% of placed cells, within %s%%" $level $share $limit]
