# Flat timing of the routed top with its four routed banks, one corner and mode a session
source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(MODE)
set tag ${mode}_$process_corner
set out $::env(FLAT_DIR)
set path_count 10
set started [clock seconds]
file mkdir $out

# Libraries and netlists
# No view of the bank is read, so btb_bank links from its routed netlist as a module.
read_libraries
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier btb_top

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
    set cell [get_cells -quiet $bank]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} { error "$bank is no netlist instance of btb_bank" }
}

# Parasitics
# The bank's SPEF is read once per instance, so each bank carries the wires of the routed bank.
read_spef $::env(TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }

# Drivers without parasitics count only where the net has a load. The adders' unused carry
# outputs drive nets with no wire, which extraction leaves out of the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> listed partial]} {
    error "Parasitic annotation report not understood"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $listed + $partial} { error "Parasitic annotation report not understood" }
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file

# Constraints
# The tree is in place, so the port budgets count from the mean clock arrival, as in the
# flow's stages after the clock tree. The SDC carries the derates and the uncertainty, and the
# revision's folder gives its budgets.
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

# Where a pin lies: at a port, in one of the banks or in the top's own cells
proc level_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    if {[regexp {^(u_bank\d+)/} $name -> bank]} { return $bank }
    return top
}

proc path_kind {start end} {
    set from [level_of $start]
    set to [level_of $end]
    if {"port" in [list $from $to]} { return port }
    if {$from eq "top" && $to eq "top"} { return top }
    if {$from eq $to} { return bank }
    return cross
}

# Start and end pins by level
# all_registers leaves the SRAMs out, so their clock pins are added to the start pins and
# their other inputs to the end pins.
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend starts $pin } else { lappend ends $pin }
    }
}
foreach level [concat top $banks] {
    set starts_at($level) {}
    set ends_at($level) {}
}
foreach pin $starts { lappend starts_at([level_of $pin]) $pin }
foreach pin $ends { lappend ends_at([level_of $pin]) $pin }

# Each kind of path with its sets of start and end pins: through the ports, inside each bank,
# between the top's own registers, and every way across, from the top into the banks, out of
# them, and from one bank to another.
set all_bank_starts [concat {*}[lmap bank $banks { set starts_at($bank) }]]
set all_bank_ends [concat {*}[lmap bank $banks { set ends_at($bank) }]]
set spans [list port [list [all_inputs -no_clocks] $ends] port [list $starts [all_outputs]] \
    port [list [all_inputs -no_clocks] [all_outputs]] \
    top [list $starts_at(top) $ends_at(top)] \
    cross [list $starts_at(top) $all_bank_ends] cross [list $all_bank_starts $ends_at(top)]]
foreach bank $banks {
    lappend spans bank [list $starts_at($bank) $ends_at($bank)]
    set others [concat {*}[lmap other $banks { if {$other eq $bank} continue; set ends_at($other) }]]
    lappend spans cross [list $starts_at($bank) $others]
}

# Slack figures and the worst paths of one check
proc check_figures {check delay} {
    global tag path_count out spans
    set worst [worst_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e6} { error "No $check path found" }
    set figures [list \
        flat_${check}_wns_ps_$tag [format %.1f $worst] \
        flat_${check}_tns_ps_$tag [format %.1f [total_negative_slack -$delay]] \
        flat_${check}_failing_$tag [sta::endpoint_violation_count $delay]]

    # Worst endpoints
    set table [open $out/${check}_paths.rpt w]
    puts $table "Worst $path_count endpoints"
    puts $table [format "%-9s %-6s %-7s %-7s %s" slack kind from to "startpoint -> endpoint"]
    set counts {bank 0 top 0 cross 0 port 0}
    set rank 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack] {
        if {[incr rank] > $path_count} break
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set kind [path_kind $start $end]
        if {$rank == 1} { lappend figures flat_${check}_worst_kind_$tag $kind }
        dict incr counts $kind
        puts $table [format "%-9.1f %-6s %-7s %-7s %s -> %s" [get_property $path slack] $kind \
            [level_of $start] [level_of $end] [get_full_name $start] [get_full_name $end]]
    }
    if {$rank == 0} { error "No $check path to classify" }
    dict for {kind count} $counts { lappend figures flat_${check}_paths_${kind}_$tag $count }

    # Worst path of each kind
    set kinds {}
    foreach {kind span} $spans {
        lassign $span from to
        set path [lindex [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0]} {
            dict set kinds $kind [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    set covered [tcl::mathfunc::min {*}[lmap {kind found} $kinds { lindex $found 0 }]]
    if {$covered > $worst + 0.05} { error "The worst $check path ($worst ps) belongs to no kind, whose worst is $covered ps" }
    puts $table "\nWorst path of each kind"
    foreach kind {bank top cross port} {
        if {![dict exists $kinds $kind]} {
            lappend figures flat_${check}_worst_ps_${kind}_$tag none
            continue
        }
        lassign [dict get $kinds $kind] slack start end
        lappend figures flat_${check}_worst_ps_${kind}_$tag [format %.1f $slack]
        puts $table [format "%-9.1f %-6s %s -> %s" $slack $kind $start $end]
    }
    close $table
    return $figures
}

set figures [concat [check_figures setup max] [check_figures hold min]]
lappend figures flat_unannotated_$tag $unannotated flat_unannotated_unloaded_$tag $unloaded

# Reports
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format end -digits 1 > $out/setup.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format end -digits 1 > $out/hold.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 >> $out/hold.rpt

# The SDC's port budgets count from the register nearest the mean clock arrival. Here the
# banks' registers count too, which the top's own runs leave out with the bank's view.
set clock_report [open $out/clock.rpt w]
foreach clock [all_clocks] {
    set reference [dict get [at_mean_arrival [get_name $clock]] -reference_pin]
    puts $clock_report "Port budgets of [get_name $clock] count from [get_full_name $reference]"
}
close $clock_report
report_clock_skew -digits 1 >> $out/clock.rpt
report_clock_latency -digits 1 >> $out/clock.rpt

lappend figures flat_runtime_s_$tag [expr {[clock seconds] - $started}]
set summary [open $out/summary.txt w]
foreach {name value} $figures { puts $summary "$name $value" }
close $summary
