# Two-corner sessions and stage summaries for the stages behind placement

# Setup is repaired at SS, hold at SS and FF, so these stages time both corners in one session.
# The SRAM has a typical view only, and the bank's views come in one file per corner.
set scenes {slow SS fast FF}

proc load_corners {} {
    global scenes cell_libs sram_lib platform dont_use_cells scan_twins
    define_corners {*}[dict keys $scenes]
    read_lefs
    dict for {scene process} $scenes {
        foreach lib $cell_libs { read_liberty -corner $scene [string map [list _SS_ _${process}_] $lib] }
        read_liberty -corner $scene $sram_lib
        foreach lib [env_list ADDITIONAL_LIBS] { read_liberty -corner $scene [string map [list _slow.lib _$scene.lib] $lib] }
    }
    read_db $::env(IN_DB)
    source $platform/setRC.tcl

    # Cells as placement chose them
    set_dont_use $dont_use_cells
    set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL*}
    unset_dont_use [lmap twin [dict values $scan_twins] { string cat $twin _ASAP7_75t_* }]
}

# The port budgets count from the mean clock arrival once the tree stands, so the SDC is read
# with parasitics in place, and the estimate is made again for the loads that it sets.
proc read_built_constraints {parasitics} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    {*}$parasitics
}

# Port buffers
# Sign-off wants a buffer or an inverter at every input and takes a register at an output.
# Placement leaves a few ports on plain logic, or an input on a register, such as a reset on its
# synchronizer's first flop. Setup repair can also take out a buffer that a port drives, so each
# stage looks again after it. Each port found gets a buffer of its own, which later repairs keep.
proc buffer_bare_ports {} {
    global port_buffer
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [[$bterm getNet] getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || (!$input && [$master isSequential])} continue
            set cell [lindex [get_lib_cells */[$master getName]] 0]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
            lappend bare [$bterm getNet]
            break
        }
    }
    puts "Ports on plain logic: [llength $bare] ([join [lmap net $bare { $net getName }]])"
    foreach net $bare {
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
    if {[llength $bare]} { set_dont_touch [get_cells port_buffer*] }
    return [llength $bare]
}

# Insertion delay of a clock at its registers (early, late and their mean midpoint), the skew
# between the earliest and the latest, derates included, and the midpoint at each macro's pin.
# Clock gates are left out, as the port budgets leave them out.
proc clock_figures {scene clock} {
    set block [ord::get_db_block]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lassign [rise_arrival $scene $clock $pin] first last
        if {$first eq ""} continue
        lappend early $first
        lappend late $last
    }
    if {![llength $early]} { error "No register of $clock at $scene" }
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    set figures [list ${clock}_insertion_early_ps_$scene [format %.1f $low] ${clock}_insertion_late_ps_$scene [format %.1f $high] \
        ${clock}_insertion_mean_ps_$scene [format %.1f $mean] ${clock}_skew_ps_$scene [format %.1f [expr {$high - $low}]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            lassign [rise_arrival $scene $clock $pin] first last
            if {$first ne ""} { lappend figures ${clock}_at_[string map {\\ {}} [$inst getName]]_ps_$scene [format %.1f [expr {($first + $last) / 2}]] }
        }
    }
    return $figures
}

# Early and late arrival of the clock's rising edge at a pin, or nothing
proc rise_arrival {scene clock pin} {
    set head "($clock ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f first last] != 2} { return {} }
    list $first $last
}

# Utilization as the floorplan check counts it: cells but macros, fill and decap over the core
# less the macros and their halos.
proc utilization_figures {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set halo [$inst getHalo]
            set box [$inst getBBox]
            set x1 [expr {max([$core xMin], [$box xMin] - [$halo xMin])}]
            set y1 [expr {max([$core yMin], [$box yMin] - [$halo yMin])}]
            set x2 [expr {min([$core xMax], [$box xMax] + [$halo xMax])}]
            set y2 [expr {min([$core yMax], [$box yMax] + [$halo yMax])}]
            set macro_area [expr {$macro_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
        } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    list cell_area_um2 [format %.1f $cell_area] utilization_pct [format %.2f [expr {100.0 * $cell_area / $free}]]
}

# One line a figure, the stage's own figures first.
proc write_stage_summary {stage figures} {
    global scenes
    set summary [open $::env(REPORTS_DIR)/summary.txt w]
    puts $summary "design $::env(DESIGN_NAME)"
    puts $summary "stage $stage"
    foreach {name value} $figures { puts $summary "$name $value" }
    foreach scene [dict keys $scenes] {
        puts $summary "wns_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]"
        puts $summary "tns_${scene}_ps [format %.1f [total_negative_slack -max -scene $scene]]"
        puts $summary "hold_wns_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]"
        puts $summary "hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -scene $scene]]"
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            foreach {name value} [clock_figures $scene $clock] { puts $summary "$name $value" }
        }
    }
    puts $summary "slew_violations [sta::max_slew_violation_count]"
    puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
    puts $summary "fanout_violations [sta::max_fanout_violation_count]"
    foreach {name value} [utilization_figures] { puts $summary "$name $value" }
    close $summary

    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $reports/setup.rpt
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $reports/setup.rpt
    close [open $reports/hold.rpt w]
    foreach scene [dict keys $scenes] {
        report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -format end -digits 1 >> $reports/hold.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 2 -sort_by_slack -format full_clock_expanded -digits 1 >> $reports/hold.rpt
    }
    report_clock_skew -digits 1 > $reports/clock.rpt
    report_clock_latency -digits 1 >> $reports/clock.rpt
}

# Threshold recovery
# Repair takes SLVT wherever it gains a little, also on paths with far more slack than they need.
# Each SLVT cell off the clock network goes to its LVT twin, the cell with most slack first, and
# comes back if a path through it then keeps less than margin of setup slack, or if a path
# through a cell that drives it loses slack under the lesser of margin and what it had. The
# twins share the layout, so no wire changes. Should the block still end with less setup slack
# than before (by over half a picosecond, which the incremental timer moves paths that touch no
# swapped cell), or with more slew or load violations, swaps are taken back from the last. Hold
# repair follows. Returns the count of cells swapped.
proc recover_slvt {margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        if {[$master isFiller] || [$master getType] ne "CORE" || [$inst isFixed]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        if {$twin eq "NULL"} continue
        set on_clock 0
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} { set on_clock 1 }
            if {[$iterm isInputSignal]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} { lappend drivers [$driver getName] }
                }
            }
        }
        if {$on_clock} continue
        set slack [inst_setup_slack [$inst getName]]
        if {$slack >= $margin} {
            lappend candidates [list $slack [$inst getName] [$master getName] ${base}_ASAP7_75t_L $drivers]
        }
    }
    set setup_before [worst_slack -max]
    set slew_before [sta::max_slew_violation_count]
    set cap_before [sta::max_capacitance_violation_count]
    set swapped {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name master twin drivers
        set floors [lmap pin $drivers { expr {min([pin_setup_slack $pin], $margin)} }]
        replace_cell $name $twin
        set keep [expr {[inst_setup_slack $name] >= $margin}]
        foreach pin $drivers floor $floors {
            if {[pin_setup_slack $pin] < $floor} { set keep 0 }
        }
        if {$keep} {
            lappend swapped [list $name $master]
        } else {
            replace_cell $name $master
        }
    }
    set taken_back 0
    while {[llength $swapped] && ([worst_slack -max] < min($setup_before, $margin) - 0.5 \
        || [sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before)} {
        lassign [lindex $swapped end] name master
        replace_cell $name $master
        set swapped [lrange $swapped 0 end-1]
        incr taken_back
    }
    puts "SLVT recovery: [llength $swapped] of [llength $candidates] SLVT cells with $margin ps of setup slack went to LVT, $taken_back taken back at the end"
    return [llength $swapped]
}

# Worst setup slack over the pins of an instance, and at one pin
proc inst_setup_slack {name} {
    set worst 1e9
    foreach pin [get_pins $name/*] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc pin_setup_slack {name} {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}
