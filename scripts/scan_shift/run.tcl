# Stitch report checks and scan shift simulation of one level
# usage: tclsh scripts/scan_shift/run.tcl -level LEVEL -netlist V -report RPT -cells DIR -out DIR
#        [-block-netlist V -block-report RPT] [-threads N] [-timeout S]

set options [dict create -block-netlist {} -block-report {} -threads 4 -timeout 600 {*}$argv]
foreach name {-level -netlist -report -cells -out} {
    if {![dict exists $options $name]} {
        puts stderr "run.tcl: $name is missing"
        exit 2
    }
}
set level [dict get $options -level]
set out [file normalize [dict get $options -out]]
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set verilator [expr {[info exists env(VERILATOR)] ? $env(VERILATOR) : "verilator"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        incr failures
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global failures level
    if {$failures} {
        puts "scan check of $level: $failures failures"
        exit 1
    }
    puts "scan check of $level passed"
    exit 0
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Stitch report
# Key and value lines first, then a row for each chain.
proc read_report {path} {
    set figures [dict create]
    set chains [dict create]
    foreach line [split [read_file $path] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        } elseif {[llength $line] == 6 && [string is integer [lindex $line 0]]} {
            lassign $line chain clock length wire first last
            dict set chains $chain [dict create clock $clock length $length wire $wire first $first last $last]
        } elseif {[string trim $line] ne "" && [lindex $line 0] ne "chain"} {
            error "unread line in $path: $line"
        }
    }
    foreach key {flops chained open_si max_length first_stage_pattern} {
        if {![dict exists $figures $key]} { error "$path gives no $key" }
    }
    if {![dict size $chains]} { error "$path lists no chains" }
    list $figures $chains
}

proc check_report {label path} {
    lassign [read_report $path] figures chains
    set limit [dict get $figures max_length]
    set pattern [dict get $figures first_stage_pattern]
    set total 0
    set faults {}
    set number 0
    dict for {chain row} $chains {
        if {$chain != $number} { lappend faults "chain $number missing" }
        set number [expr {$chain + 1}]
        set length [dict get $row length]
        incr total $length
        if {$length > $limit} { lappend faults "chain $chain has $length flops" }
        if {[string first + [dict get $row clock]] >= 0} { lappend faults "chain $chain mixes [dict get $row clock]" }
        if {[string match $pattern [dict get $row last]]} { lappend faults "chain $chain ends on [dict get $row last]" }
    }
    if {[dict get $figures open_si]} { lappend faults "[dict get $figures open_si] open SI pins" }
    if {$total != [dict get $figures flops]} { lappend faults "$total of [dict get $figures flops] flops on chains" }
    verdict "$label report" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        "[dict size $chains] chains, $total flops, longest [tcl::mathfunc::max {*}[lmap {c r} $chains {dict get $r length}]] of $limit"}]
    list $figures $chains
}

# Netlist
# Every scan flop must have its SI connected, and the netlist must hold the flops the
# report counts.
proc check_netlist {label path figures} {
    set text [read_file $path]
    set flops 0
    set open {}
    foreach {- name pins} [regexp -all -inline {\mSDFHx\d_ASAP7_75t_[A-Z]+\s+(\S+)\s*\(([^;]*)\);} $text] {
        incr flops
        if {![regexp {\.SI\(\s*[^\s)]} $pins]} { lappend open $name }
    }
    verdict "$label SI pins" [expr {![llength $open]}] \
        [expr {[llength $open] ? "[llength $open] open, such as [lrange $open 0 2]" : "$flops connected"}]
    verdict "$label flops" [expr {$flops == [dict get $figures flops]}] \
        "$flops in the netlist, [dict get $figures flops] in the stitch report"
    if {![regexp {\minput\s+\[(\d+):0\]\s+scan_in\s*;} $text - top]} { error "$path has no scan_in bus" }
    expr {$top + 1}
}

# Cell models
# The kit's models are RVT only. Each flavor gets a copy under its own suffix, without the
# UDP tables, which only the sequential cells use.
proc write_cell_models {cell_dir directory} {
    global here root
    file mkdir $directory
    set text ""
    foreach group {AO INVBUF OA SIMPLE} {
        append text [read_file [lindex [glob $cell_dir/asap7sc7p5t_${group}_RVT_TT_*.v] 0]] \n
    }
    append text [read_file $cell_dir/empty.v] \n
    regsub -all {\mprimitive\M.*?\mendprimitive\M} $text {} text
    set files {}
    foreach flavor {L R SL} {
        set path $directory/cells_$flavor.v
        set channel [open $path w]
        puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
        close $channel
        lappend files $path
    }
    lappend files $here/cells.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x128.sv
}

# Report checks
if {[catch {
    lassign [check_report $level [dict get $options -report]] figures chains
    set ports [check_netlist $level [dict get $options -netlist] $figures]
    set netlists [list [dict get $options -netlist]]
    set block_chains {}
    if {[dict get $options -block-report] ne ""} {
        lassign [check_report block [dict get $options -block-report]] block_figures block_chains
        check_netlist block [dict get $options -block-netlist] $block_figures
        lappend netlists [dict get $options -block-netlist]
    }
} message]} {
    verdict "$level inputs" 0 $message
    finish
}

# Expected chains
# The level's own chains come first. Above them the top's ports run through the blocks, chain
# own + n * B + i through chain i of block n, where B is the block's chain count.
set expected [dict create]
set own [dict size $chains]
dict for {chain row} $chains { dict set expected $chain $row }
set block_count [dict size $block_chains]
if {$ports > $own} {
    if {!$block_count || ($ports - $own) % $block_count} {
        verdict "$level ports" 0 "$ports chains at the ports, $own of its own and blocks of $block_count chains"
        finish
    }
    for {set chain $own} {$chain < $ports} {incr chain} {
        dict set expected $chain [dict get $block_chains [expr {($chain - $own) % $block_count}]]
    }
}
set apb_mask 0
dict for {chain row} $expected {
    if {[dict get $row clock] eq "apb_clk"} { set apb_mask [expr {$apb_mask | (1 << $chain)}] }
}

# Simulation
file delete -force $out
file mkdir $out
set sources [list {*}[write_cell_models [dict get $options -cells] $out/models] {*}$netlists $here/scan_shift_tb.sv]
set defines [expr {$level eq "btb_top" ? {+define+BTB_TOP} : {}}]
set threads [dict get $options -threads]
set timeout [dict get $options -timeout]
# Verilator's DFG pass and the C++ optimizer take most of the build on a flat netlist and gain
# nothing for a shift of a few thousand cycles, so both are off.
set start [clock seconds]
set built [catch {
    exec timeout $timeout $verilator --binary --timing -j $threads --top-module scan_shift_tb \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style {*}$defines \
        -GCHAINS=$ports -GAPB_CHAINS=$apb_mask -GMAX_LENGTH=[dict get $figures max_length] \
        -fno-dfg -CFLAGS -O0 --Mdir $out/obj_dir {*}$sources > $out/build.log 2>@1
}]
set build_time [expr {[clock seconds] - $start}]
verdict "$level build" [expr {!$built}] "$build_time s, log in $out/build.log"
if {$built} finish

set start [clock seconds]
set failed [catch { exec timeout $timeout $out/obj_dir/Vscan_shift_tb > $out/sim.log 2>@1 }]
verdict "$level simulation" [expr {!$failed}] "[expr {[clock seconds] - $start}] s, log in $out/sim.log"

# Chains against the stitch reports
set measured [dict create]
foreach line [split [read_file $out/sim.log] \n] {
    if {[regexp {^chain (\d+) (\S+) length (\d+) (.*)$} $line - chain clock length rest]} {
        dict set measured $chain [list $clock $length $rest]
    }
}
dict for {chain row} $expected {
    if {![dict exists $measured $chain]} {
        verdict "chain $chain" 0 "not reported by the simulation"
        continue
    }
    lassign [dict get $measured $chain] clock length rest
    set want [dict get $row length]
    set ok [expr {$length == $want && $clock eq [dict get $row clock] && [string match "pattern unchanged*" $rest]}]
    verdict "chain $chain" $ok "$clock, $length flops shifted, $want stitched, $rest"
}
finish
