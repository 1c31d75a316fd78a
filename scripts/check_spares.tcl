#!/usr/bin/env tclsh
# Spare-cell coverage of a routed level

proc usage {} {
    puts stderr "usage: check_spares.tcl LEVEL DEF -clusters N -distance UM -area-share PCT -cell-share PCT"
    puts stderr "           -mix \"ROLE=COUNT ...\" \[-logic-only \"CLUSTER ...\"\] \[-pending FILE\] LEF..."
    exit 2
}

set failures 0
proc fail {message} {
    puts "FAIL $::level: $message"
    incr ::failures
}

# A fault that leaves nothing to measure ends the check at once.
proc stop {message} {
    fail $message
    exit 1
}

# Arguments
# Each -mix item is a role prefix and the least count of cells in a cluster whose role starts
# with it (flop=2 counts spare_<cluster>_flop0 and _flop1). Clusters under -logic-only may lack
# the flops.
if {[llength $argv] < 2} usage
set argv [lassign $argv level def_file]
set options {-clusters "" -distance "" -area-share "" -cell-share "" -mix "" -logic-only "" -pending ""}
set lef_files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {[dict exists $options $word]} {
        if {![llength $argv]} usage
        set argv [lassign $argv value]
        dict set options $word $value
    } elseif {[string match -* $word]} {
        usage
    } else {
        lappend lef_files $word
    }
}
lassign [dict values $options] min_clusters max_distance max_area_share max_cell_share mix logic_only

# A distance beyond the plan passes only where the pending file lists LEVEL-spares, and a
# listed row whose distance is met fails, so the list stays true.
set distance_listed 0
if {[dict get $options -pending] ne ""} {
    set handle [open [dict get $options -pending]]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#" && [lindex $line 0] eq "$level-spares"} { set distance_listed 1 }
    }
    close $handle
}
if {![string is integer -strict $min_clusters] || ![string is double -strict $max_distance]
    || ![string is double -strict $max_area_share] || ![string is double -strict $max_cell_share]
    || ![llength $lef_files]} usage
set plan {}
foreach item $mix {
    if {![regexp {^([a-z0-9]+)=(\d+)$} $item -> role count]} {
        puts stderr "check_spares.tcl: mix item '$item' is not ROLE=COUNT"
        usage
    }
    dict set plan $role $count
}
if {[dict size $plan] == 0} usage

# Cell sizes and classes from the LEF files
# Fill and decap are both CORE SPACER in ASAP7, and taps are CORE WELLTAP.
proc kind {class} {
    switch -glob -- $class {
        "CORE SPACER" { return fill }
        "CORE WELLTAP" - ENDCAP* { return tap }
        CORE* { return cell }
        default { return macro }
    }
}

proc read_lef {file} {
    global masters
    if {![file readable $file]} { stop "cannot read LEF $file" }
    set channel [open $file]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(MACRO|CLASS|SIZE|END)\s+([^;]*?)\s*;?\s*$} $line -> keyword value]} continue
        switch -- $keyword {
            MACRO {
                set macro $value
                set class ""
                set size {}
            }
            CLASS {
                # Pin ports can carry a class of their own, so only the macro's first one counts.
                if {$macro ne "" && $class eq ""} { set class $value }
            }
            SIZE {
                if {$macro ne "" && [regexp {^([\d.]+)\s+BY\s+([\d.]+)$} $value -> width height]} {
                    set size [list $width $height]
                }
            }
            END {
                if {$macro ne "" && $value eq $macro} {
                    if {$size eq {}} { stop "$file: macro $macro has no SIZE" }
                    dict set masters $macro [list [kind $class] {*}$size]
                    set macro ""
                }
            }
        }
    }
    close $channel
}

set masters [dict create]
foreach file $lef_files { read_lef $file }

# Components of the DEF
# Cells go into flat lists of name, master, centre x and y (um) and area (um2), fill only into the
# counts, which keeps the top's million components quick to read.
proc read_def {file} {
    global masters
    if {![file readable $file]} { stop "cannot read DEF $file" }
    set channel [open $file]
    set units ""
    set declared ""
    set counts [dict create cell 0 tap 0 fill 0 macro 0]
    set read 0
    set cells {}
    set spares {}
    set tap_area 0.0
    set missing [dict create]
    set unplaced {}
    set not_logic {}
    set record ""
    set closed 0
    while {[gets $channel line] >= 0} {
        if {$declared eq ""} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
            regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared
            continue
        }
        set line [string trim $line]
        if {[string match "END COMPONENTS*" $line]} {
            set closed 1
            break
        }
        if {$line eq ""} continue
        append record " " $line
        if {[string index $line end] ne ";"} continue

        # Name and master are read with scan, because a regexp with captures takes several times
        # as long over the top's million components.
        if {[scan $record " - %s %s" name master] != 2 || $master eq ";"} {
            close $channel
            stop "unparsed component: [string range [string trim $record] 0 119]"
        }
        set rest $record
        set record ""
        incr read
        if {![dict exists $masters $master]} {
            dict incr missing $master
            continue
        }
        lassign [dict get $masters $master] kind width height
        dict incr counts $kind
        set spare [string match spare_* $name]
        if {$spare && $kind ne "cell"} {
            lappend not_logic "$name ($kind)"
            continue
        }
        if {$kind eq "fill" || $kind eq "macro"} continue
        if {![regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> x y orient]} {
            lappend unplaced $name
            continue
        }
        if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
        set centre_x [expr {double($x) / $units + $width / 2.0}]
        set centre_y [expr {double($y) / $units + $height / 2.0}]
        set area [expr {$width * $height}]
        if {$spare} {
            lappend spares $name $master $centre_x $centre_y $area
        } elseif {$kind eq "cell"} {
            lappend cells $name $master $centre_x $centre_y $area
        } else {
            set tap_area [expr {$tap_area + $area}]
        }
    }
    close $channel

    if {$units eq ""} { stop "$file: no UNITS DISTANCE MICRONS" }
    if {$declared eq ""} { stop "$file: no COMPONENTS section" }
    if {!$closed} { stop "$file: COMPONENTS section not closed" }
    if {$read != $declared} { fail "COMPONENTS declares $declared, $read read" }
    if {[dict size $missing]} {
        fail "masters missing from the LEFs ([dict size $missing]): [lrange [dict keys $missing] 0 9]"
    }
    if {[llength $unplaced]} {
        fail "components without a place ([llength $unplaced]): [lrange $unplaced 0 9]"
    }
    if {[llength $not_logic]} {
        fail "spares that are not logic cells ([llength $not_logic]): [join [lrange $not_logic 0 9] {, }]"
    }
    return [list $counts $cells $spares $tap_area]
}

lassign [read_def $def_file] counts cells spares tap_area

# Spare clusters
# A spare is named spare_<cluster>_<role>, and the cluster name has no underscore.
set clusters [dict create]
set spare_area 0.0
set misnamed {}
foreach {name master centre_x centre_y area} $spares {
    set spare_area [expr {$spare_area + $area}]
    if {![regexp {^spare_([^_]+)_(.+)$} $name -> cluster role]} {
        lappend misnamed $name
        continue
    }
    dict lappend clusters $cluster $role $master $centre_x $centre_y $area
}
if {[llength $misnamed]} {
    fail "spares not named spare_<cluster>_<role> ([llength $misnamed]): [lrange $misnamed 0 9]"
}

# Cell counts
# Taps count among the placed standard cells, fill and decap do not.
set spare_count [expr {[llength $spares] / 5}]
set placed [expr {[llength $cells] / 5 + $spare_count + [dict get $counts tap]}]
puts [format "%s: placed standard cells %d with %d taps (fill and decap %d, macros %d apart)" $level $placed \
    [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
if {$spare_count == 0} { stop "no spare cell (no component named spare_*)" }

# Each cluster's centre, masters, area and mix
set centres {}
set listings [dict create]
set mix_short 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    set size [expr {[llength $members] / 5}]
    set sum_x 0.0
    set sum_y 0.0
    set area 0.0
    set by_master [dict create]
    set roles {}
    foreach {role master centre_x centre_y cell_area} $members {
        set sum_x [expr {$sum_x + $centre_x}]
        set sum_y [expr {$sum_y + $centre_y}]
        set area [expr {$area + $cell_area}]
        dict incr by_master $master
        lappend roles $role
    }
    set centre_x [expr {$sum_x / $size}]
    set centre_y [expr {$sum_y / $size}]
    lappend centres $cluster $centre_x $centre_y
    # Clusters of the same cells share one numbered list of masters, printed after them.
    set listing {}
    foreach master [lsort -dictionary [dict keys $by_master]] {
        lappend listing "$master [dict get $by_master $master]"
    }
    set listing [join $listing {, }]
    if {![dict exists $listings $listing]} { dict set listings $listing [dict size $listings] 0 }
    dict set listings $listing [list [lindex [dict get $listings $listing] 0] \
        [expr {[lindex [dict get $listings $listing] 1] + 1}]]
    puts [format "%s: cluster %s at (%.2f, %.2f) um, %d cells, %.2f um2, masters M%d" $level $cluster \
        $centre_x $centre_y $size $area [expr {[lindex [dict get $listings $listing] 0] + 1}]]

    set short {}
    dict for {prefix least} $plan {
        if {$prefix eq "flop" && $cluster in $logic_only} continue
        set have [llength [lsearch -all -glob $roles $prefix*]]
        if {$have < $least} { lappend short "$prefix $have of $least" }
    }
    if {[llength $short]} {
        fail "cluster $cluster lacks part of its mix: [join $short {, }]"
        incr mix_short
    }
}
dict for {listing entry} $listings {
    lassign $entry index count
    puts [format "%s: masters M%d in %d cluster%s: %s" $level [expr {$index + 1}] $count \
        [expr {$count == 1 ? "" : "s"}] $listing]
}
foreach cluster $logic_only {
    if {![dict exists $clusters $cluster]} { fail "logic-only cluster $cluster not found" }
}

# Cluster count
set cluster_count [dict size $clusters]
if {$cluster_count < $min_clusters} {
    fail "spare clusters $cluster_count, plan at least $min_clusters"
} else {
    puts "PASS $level: spare clusters $cluster_count, plan at least $min_clusters"
}

# Farthest cell from a cluster
proc farthest {cells centres} {
    set worst {"" "" 0 0 "" -1.0}
    foreach {name master x y area} $cells {
        set nearest Inf
        foreach {cluster centre_x centre_y} $centres {
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set near $cluster
            }
        }
        if {$nearest > [lindex $worst end]} { set worst [list $name $master $x $y $near $nearest] }
    }
    return $worst
}

if {[llength $centres] == 0} {
    fail "no cluster to measure the distance from"
} elseif {[llength $cells]} {
    lassign [farthest $cells $centres] name master x y cluster distance
    set line [format "farthest cell %s (%s) at (%.2f, %.2f) um, %.2f um from cluster %s, limit %s um" \
        $name $master $x $y $distance $cluster $max_distance]
    if {$distance > $max_distance && $distance_listed} {
        puts "OPEN $level: $line, listed as $level-spares"
    } elseif {$distance > $max_distance} {
        fail $line
    } elseif {$distance_listed} {
        fail "$line, but $level-spares is listed as open"
    } else {
        puts "PASS $level: $line"
    }
} else {
    fail "no standard cell other than spares to measure"
}

# Spare shares of the placed standard cells, taps in, fill, decap and macros out
set share [expr {100.0 * $spare_count / $placed}]
set line [format "spare cells %d of %d (%.2f%%), limit %s%%" $spare_count $placed $share $max_cell_share]
if {$share > $max_cell_share} { fail $line } else { puts "PASS $level: $line" }

set cell_area [expr {$tap_area + $spare_area}]
foreach {name master x y area} $cells { set cell_area [expr {$cell_area + $area}] }
set share [expr {100.0 * $spare_area / $cell_area}]
set line [format "spare area %.2f of %.2f um2 (%.2f%%), limit %s%%" $spare_area $cell_area $share $max_area_share]
if {$share > $max_area_share} { fail $line } else { puts "PASS $level: $line" }

# Cluster mix
if {$mix_short == 0} {
    set wanted {}
    dict for {prefix least} $plan { lappend wanted "$prefix $least" }
    set line "cluster mix at least [join $wanted {, }] in every cluster"
    if {[llength $logic_only]} { append line ", no flops in [join $logic_only {, }]" }
    puts "PASS $level: $line"
}

exit [expr {$failures > 0}]
