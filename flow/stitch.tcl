# Scan stitching by location, after the first global placement

set stitch_start [clock milliseconds]
set block [ord::get_db_block]

# The specification's chain limit, and the synchronizers' first stages by instance name
set max_chain_length 1700
set first_stage_pattern {*u_*sync?stage1*}

set scan_masters [lmap twin [dict values $scan_twins] { string cat $twin _ASAP7_75t_* }]

proc is_scan_flop {inst} {
    global scan_masters
    set name [[$inst getMaster] getName]
    foreach pattern $scan_masters {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock of a flop
# The trace goes back through clock gates and buffers to the clock port, so a flop behind a
# gate belongs to the gate's clock.
proc clock_port {net} {
    global clock_port_of
    set name [$net getName]
    if {[info exists clock_port_of($name)]} { return $clock_port_of($name) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "Scan: clock net $name has no driver" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set input [signal_inputs $inst]
            if {[llength $input] != 1} {
                error "Scan: clock net $name comes from [$inst getName] ([[$inst getMaster] getName])"
            }
        }
        set port [clock_port [$input getNet]]
    }
    set clock_port_of($name) $port
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "Scan: [$inst getName] has no clock" }
    clock_port $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set flops_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "Scan: [$inst getName] already has its SI connected" }
    dict lappend flops_of [flop_clock $inst] [list $inst {*}[center $inst]]
    incr flop_count
}
foreach clock [dict keys $flops_of] {
    if {![dict exists $scan_chains $clock]} {
        error "Scan: [llength [dict get $flops_of $clock]] flops on $clock, which has no chains"
    }
}

# Serpentine order
proc path_length {path} {
    set length 0.0
    lassign [lindex $path 0] - x0 y0
    foreach flop [lrange $path 1 end] {
        lassign $flop - x y
        set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
        set x0 $x
        set y0 $y
    }
    return $length
}

proc serpentine {flops strips} {
    set sorted [lsort -real -index 1 $flops]
    set size [expr {double([llength $sorted]) / $strips}]
    set path {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {round($strip * $size)}]
        set last [expr {round(($strip + 1) * $size) - 1}]
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend path {*}[lsort -real -index 2 $direction [lrange $sorted $first $last]]
    }
    return $path
}

# The strip count is searched rather than derived, because the top's flops sit in an L of the
# west region and the strip. An even count brings each chain back to the edge it starts from.
proc shortest_serpentine {flops} {
    set best {}
    set best_length Inf
    set limit [expr {max(2, 2 * int(ceil(sqrt([llength $flops]))))}]
    for {set strips 2} {$strips <= $limit} {incr strips 2} {
        set path [serpentine $flops $strips]
        set length [path_length $path]
        if {$length < $best_length} {
            set best $path
            set best_length $length
        }
    }
    return $best
}

proc is_first_stage {inst} {
    global first_stage_pattern
    string match $first_stage_pattern [$inst getName]
}

# A synchronizer's first stage must not end a chain, where it would also drive the scan
# output and fail the crossing check. Such a flop trades places with the nearest flop before it.
proc move_first_stage_off_end {path} {
    set end [expr {[llength $path] - 1}]
    if {![is_first_stage [lindex $path $end 0]]} { return $path }
    for {set position [expr {$end - 1}]} {$position >= 0} {incr position -1} {
        if {![is_first_stage [lindex $path $position 0]]} {
            set last [lindex $path $end]
            lset path $end [lindex $path $position]
            lset path $position $last
            return $path
        }
    }
    error "Scan: a chain holds only synchronizer first stages"
}

# Chains by clock
# Each clock's flops are cut into slices of equal count from west to east, one a chain.
set chains {}
set chain_clock {}
foreach {clock count} $scan_chains {
    if {![dict exists $flops_of $clock]} { error "Scan: no flops on $clock for its $count chains" }
    set flops [lsort -real -index 1 [dict get $flops_of $clock]]
    set total [llength $flops]
    if {$total < $count} { error "Scan: $total flops on $clock for its $count chains" }
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last [expr {($slice + 1) * $total / $count - 1}]
        lappend chains [move_first_stage_off_end [shortest_serpentine [lrange $flops $first $last]]]
        lappend chain_clock $clock
    }
}

# Stitching
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "Scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global new_nets
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_net_[incr new_nets]]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each chain output low through a buffer. The buffer stays as the port's driver
# and takes the chain's last flop in place of the tie, which goes once it drives nothing.
proc connect_chain_output {port net} {
    set driver [driver_of [port_net $port]]
    if {$driver eq "NULL"} { error "Scan: $port has no driver" }
    set buffer [$driver getInst]
    set input [signal_inputs $buffer]
    if {[llength $input] != 1} { error "Scan: $port is driven by [$buffer getName], not a buffer" }
    set tie_net [$input getNet]
    set tie [expr {$tie_net eq "NULL" ? "NULL" : [driver_of $tie_net]}]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "Scan: $port is not tied off through [$buffer getName]"
    }
    $input disconnect
    $input connect $net
    if {![llength [lsearch -all -inline -not -exact [$tie_net getITerms] $tie]] && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
    return $buffer
}

set new_nets 0
set chain 0
foreach path $chains {
    set net [port_net $scan_in_port\[$chain\]]
    foreach flop $path {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    connect_chain_output $scan_out_port\[$chain\] $net
    incr chain
}

# Chains as connected
# Each chain is traced again from its input port, so the report shows the netlist itself.
proc next_on_chain {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
            lappend next [$iterm getInst]
        }
    }
    return $next
}

set report_rows {}
set faults {}
set chained 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set net [port_net $scan_in_port\[$chain\]]
    set end_buffer [[driver_of [port_net $scan_out_port\[$chain\]]] getInst]
    set flops {}
    set clocks {}
    while {1} {
        set next [next_on_chain $net]
        if {![llength $next]} break
        if {[llength $next] > 1} {
            lappend faults "chain $chain forks at [$net getName]"
            break
        }
        set inst [lindex $next 0]
        lappend flops $inst
        if {[flop_clock $inst] ni $clocks} { lappend clocks [flop_clock $inst] }
        if {[llength $flops] > $flop_count} {
            lappend faults "chain $chain loops"
            break
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {[lsearch -exact [lmap iterm [$net getITerms] { $iterm getInst }] $end_buffer] < 0} {
        lappend faults "chain $chain does not reach $scan_out_port\[$chain\]"
    }
    set length [llength $flops]
    incr chained $length
    if {$length > $max_chain_length} { lappend faults "chain $chain has $length flops" }
    if {[llength $clocks] != 1} { lappend faults "chain $chain mixes clocks [join $clocks {, }]" }
    if {[lindex $chain_clock $chain] ni $clocks} { lappend faults "chain $chain is not on [lindex $chain_clock $chain]" }
    if {$length && [is_first_stage [lindex $flops end]]} {
        lappend faults "chain $chain ends on the first stage [[lindex $flops end] getName]"
    }
    set wire [path_length [lmap inst $flops { list $inst {*}[center $inst] }]]
    lappend report_rows [list $chain [join $clocks +] $length [format %.1f $wire] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set open_si 0
set first_stages 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_si }
    if {[is_first_stage $inst]} { incr first_stages }
}
if {$open_si} { lappend faults "$open_si flops have an open SI" }
if {$chained != $flop_count} { lappend faults "[expr {$flop_count - $chained}] of $flop_count flops are on no chain" }

# Report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "design $::env(DESIGN_NAME)"
puts $report "flops $flop_count"
puts $report "chained $chained"
puts $report "open_si $open_si"
puts $report "max_length $max_chain_length"
puts $report "first_stage_pattern $first_stage_pattern"
puts $report "first_stages $first_stages"
puts $report ""
puts $report [format "%-6s %-8s %7s %9s  %s" chain clock length wire_um "first last"]
foreach row $report_rows {
    lassign $row chain clock length wire first last
    puts $report [format "%-6s %-8s %7s %9s  %s %s" $chain $clock $length $wire $first $last]
}
close $report

foreach row $report_rows {
    lassign $row chain clock length wire
    puts [format "Scan chain %2d: %-8s %5d flops, %8.1f um between flops" $chain $clock $length $wire]
}
puts [format "Scan stitch: %d chains, %d flops, %d first stages, %.1f s" [llength $chains] $chained \
    $first_stages [expr {([clock milliseconds] - $stitch_start) / 1000.0}]]
if {[llength $faults]} { error "Scan: [join $faults {; }]" }
