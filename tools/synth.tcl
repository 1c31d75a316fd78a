# Synthesis of one level: gatesyn tools/synth.tcl -top T -rtl FILES -lib FILES -sdc FILE -out DIR
#   [-blackbox MODULES] [-threads N]

set options [dict merge {-blackbox {} -threads 4} $argv]
foreach key {-top -rtl -lib -sdc -out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# Synthesis aims 5% past the layout's own derate, to leave room for what placement loses.
set_layout_estimate -figures {derate 0.05}

# Libraries
# The first file sets the units (ps, fF), so the SRAM's view, in ns and pF, comes last.
read_liberty {*}[dict get $options -lib]

# The platform bars the smallest drive strengths to ease routing. Scan flops are put in by the
# layout flow, and every flop it swaps needs a scan twin: SDFH exists only for rising-edge flops
# with QN and no set or reset, so we keep to DFFHQN. Latches are never wanted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Registers
# Sign-off compares registers with the RTL by name, so none is merged, dropped as constant or
# stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Where a choice's arms agree and its select may be unknown after reset, the gates would show x
# where the RTL shows a value. Such choices are rebuilt, so four-state simulations of the
# netlist and of the RTL agree.
set_design_rules -needed_arms

# Design
set blackboxes {}
foreach module [dict get $options -blackbox] { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}[dict get $options -rtl]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# gatesyn counts port delays from the clock's source, and sign-off counts them from the mean
# arrival at the registers. A zero latency makes the first count like the second.
set_clock_latency 0 [all_clocks]

# The wrappers' clock gates and SRAMs stay as placed, also a gate that is always open.
set kept [get_cells -quiet -hierarchical {*u_icg *u_ram}]
puts "synth.tcl: [llength $kept] clock gates and SRAMs kept"
if {[llength $kept]} { set_dont_touch $kept }

synthesize -effort high -stages $out/stages
write_netlist $out/netlist.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt

# Cell counts as sign-off's size check takes them: buffers and ties aside, inverters counted as
# logic, and no macro or hardened block.
set all 0
set logic 0
set buffers 0
set inverters 0
set ties 0
set flops 0
set macros 0
array set by_vt {L 0 SL 0 R 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        incr macros
        continue
    }
    incr all
    incr by_vt($vt)
    if {[string match TIE* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer] || [string match HB* $master]} {
        incr buffers
    } else {
        incr logic
        if {[get_property $cell is_inverter]} { incr inverters }
        if {[string match DFF* $master]} { incr flops }
    }
}
set report [open $out/cells.txt w]
puts $report "level                 $top"
puts $report "logic_cells           $logic"
puts $report "all_cells             $all"
puts $report "buffers               $buffers"
puts $report "ties                  $ties"
puts $report "inverters             $inverters"
puts $report "flops                 $flops"
puts $report "macros_blocks         $macros"
foreach vt {L SL R} name {lvt slvt rvt} {
    puts $report [format "%-21s %d (%.1f%%)" ${name}_cells $by_vt($vt) [expr {$all ? 100.0 * $by_vt($vt) / $all : 0}]]
}
close $report

# A design over the SLVT limit stops here, before anyone lays it out.
if {$all && 4 * $by_vt(SL) > $all} {
    file delete $out/netlist.v
    puts stderr "synth.tcl: SLVT cells are [format %.1f [expr {100.0 * $by_vt(SL) / $all}]]% of $all, over 25%"
    exit 1
}
