# Relay buffers on block outputs, before the first global placement

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $relay_buffer]
set site_width [[[ord::get_db] findMaster $tap_master] getWidth]

# Each output of a block in relay_outputs gets a relay in the channel rows just above the block,
# straight over its pin, in the lowest of the relay rows that has room there. The relays are
# fixed at their size, blockages keep every other cell out of the channel rows, and the net from the pin is
# left as it is.
set relays 0
foreach name $relay_outputs {
    set bank_box [[$block findInst $name] getBBox]

    # Channel rows over the block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$bank_box xMin] && [$box xMax] <= [$bank_box xMax] && [$box yMin] >= [$bank_box yMax]
            && [$box yMin] < [$bank_box yMax] + round($top_channel * [$block getDbUnitsPerMicron])} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
    if {[llength $rows] < $relay_rows} { error "Relays: [llength $rows] channel rows over $name, $relay_rows wanted" }

    # Taps already in the relay rows
    set taken {}
    foreach row [lrange $rows 0 [expr {$relay_rows - 1}]] {
        set spans {}
        set box [$row getBBox]
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst isPlaced] && [$inst_box yMin] == [$box yMin] && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
                lappend spans [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        lappend taken [lsort -integer -index 0 $spans]
    }

    # Outputs from west to east
    set outputs {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "Relays: no pin shape for [$iterm getName]" }
        lappend outputs [list $x $iterm]
    }
    set ends [lrepeat $relay_rows 0]
    foreach output [lsort -integer -index 0 $outputs] {
        lassign $output x iterm
        set left [expr {($x / $site_width) * $site_width}]
        set best {}
        for {set index 0} {$index < $relay_rows} {incr index} {
            set place [expr {max($left, [lindex $ends $index])}]
            foreach span [lindex $taken $index] {
                lassign $span from to
                if {$place + [$master getWidth] > $from && $place < $to} { set place $to }
            }
            if {![llength $best] || $place < [lindex $best 1]} { set best [list $index $place] }
        }
        lassign $best index place
        set row [lindex $rows $index]
        set net [$iterm getNet]
        insert_buffer -buffer_cell $relay_buffer -net [$net getName] -buffer_name relay -net_name relay_net
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm} { set inst [$other getInst] }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $place [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lset ends $index [expr {$place + [$master getWidth]}]
        [$iterm getNet] setDoNotTouch 1
        incr relays
    }

    # Every free site of the channel rows is blocked, so that no other cell is ever placed there.
    # A blockage over a fixed cell would fail the placement check, so each one spans a gap.
    foreach row $rows {
        set box [$row getBBox]
        set fixed {}
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst isPlaced] && [$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
                && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
                lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        set start [$box xMin]
        foreach span [lsort -integer -index 0 $fixed] {
            lassign $span from to
            if {$from > $start} { odb::dbBlockage_create $block $start [$box yMin] $from [$box yMax] }
            set start [expr {max($start, $to)}]
        }
        if {$start < [$box xMax]} { odb::dbBlockage_create $block $start [$box yMin] [$box xMax] [$box yMax] }
    }
}
puts "Relays: $relays outputs of $relay_outputs"
