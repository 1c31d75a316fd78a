# I/O ECO on the routed top: update pins to the east third of the south edge

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
read_built_constraints [list read_spef $::env(BASE_SPEF)]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set moved_ports upd_*
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set repeater_reach 115.0
set strip_bottom [expr {[um [[$block getDieArea] dy]] - $top_strip + 1.0}]

proc is_buffer {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && [string match BUF* [$master getName]]}
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

# Cells of the base hold their places while new and resized cells are legalized.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

proc legalize_changed {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
}

# Base buffer trees
# The buffers between each port and its first gates or registers, found by walking the nets
# from the port.
set trees {}
foreach bterm [$block getBTerms] {
    if {![string match $moved_ports [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set buffers {}
    set ends {}
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[is_buffer $inst]} {
                lappend buffers $inst
                foreach next [signal_iterms $inst [expr {$input ? "out" : "in"}]] { lappend frontier [$next getNet] }
            } else {
                lappend ends $iterm
            }
        }
    }
    if {![llength $ends]} { error "Port [$bterm getName] reaches no gate" }
    if {!$input && [llength $ends] != 1} { error "Output [$bterm getName] has [llength $ends] drivers" }
    lappend trees [list $bterm $input $buffers $ends]
}
puts "ECO: [llength $trees] ports, [llength [concat {*}[lmap tree $trees { lindex $tree 2 }]]] buffers in their base trees"

# Routing and fill
remove_fillers
set masters [cell_masters]
global_route -start_incremental

# Pins
place_pin_order $pin_order [list $moved_ports]

# Base trees out
# Each buffer's loads go to its input net, and the port net's wires are taken off.
set removed 0
foreach tree $trees {
    lassign $tree bterm input buffers ends
    foreach buffer $buffers {
        set from [[lindex [signal_iterms $buffer in] 0] getNet]
        set to [[lindex [signal_iterms $buffer out] 0] getNet]
        if {!$input} { lassign [list $from $to] to from }
        set keep $from
        set drop $to
        foreach iterm [$drop getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $keep
        }
        foreach term [$drop getBTerms] { $term connect $keep }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $drop
        incr removed
    }
}

# Repeater chains
# A chain runs from the strip right above the pin to the middle of the gates that the port
# serves, in a straight line through the strip.
set added {}
set touched {}
foreach tree $trees {
    lassign $tree bterm input buffers ends
    set port [$bterm getName]
    set port_net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set ends_x 0.0
    set ends_y 0.0
    foreach iterm $ends {
        lassign [location [$iterm getInst]] x y
        set ends_x [expr {$ends_x + $x / [llength $ends]}]
        set ends_y [expr {$ends_y + $y / [llength $ends]}]
    }
    set length [expr {abs($pin_x - $ends_x) + abs($strip_bottom - $ends_y)}]
    set stages [expr {max(1, int(ceil($length / $repeater_reach)))}]

    # Shares of the way from the pin, in the signal's direction. The last repeater of an input
    # drives half a span, for a sharp edge at the register. An output also needs its port buffer
    # at the pin.
    set shares {}
    if {$input} {
        for {set stage 0} {$stage < $stages} {incr stage} {
            lappend shares [expr {$stage / ($stages - 0.5)}]
        }
    } else {
        for {set stage $stages} {$stage >= 0} {incr stage -1} {
            lappend shares [expr {double($stage) / $stages}]
        }
    }
    set points [lmap share $shares {
        list [expr {$pin_x + $share * ($ends_x - $pin_x)}] [expr {$strip_bottom + $share * ($ends_y - $strip_bottom)}]
    }]

    # The chain in the direction of the signal
    set name [string map {[ _ ] {}} $port]
    set chain {}
    foreach point $points {
        set inst [odb::dbInst_create $block $repeater_master eco_${name}_[llength $chain]]
        lassign $point x y
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setPlacementStatus PLACED
        lappend chain $inst
        lappend added $inst
    }
    if {$input} {
        set sink_iterms $ends
        foreach iterm $sink_iterms { $iterm disconnect }
        set net $port_net
        foreach inst $chain {
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block eco_${name}_net_[lsearch $chain $inst]]
            [$inst findITerm Y] connect $net
            lappend touched $net
        }
        foreach iterm $sink_iterms { $iterm connect $net }
    } else {
        # The base trees leave the driver and its other loads on the port's net, so they move
        # to a net of their own and the port's net stays with the port.
        set net [odb::dbNet_create $block eco_${name}_net_in]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend touched $net
        foreach inst $chain {
            [$inst findITerm A] connect $net
            if {$inst eq [lindex $chain end]} {
                set net $port_net
            } else {
                set net [odb::dbNet_create $block eco_${name}_net_[lsearch $chain $inst]]
                lappend touched $net
            }
            [$inst findITerm Y] connect $net
        }
    }
    lappend touched $port_net
}
global_connect
puts "ECO: $removed buffers removed, [llength $added] repeaters added"

# Each touched net has one driver, and a net named as a port carries that port.
foreach net [lsort -unique $touched] {
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { incr drivers } }
    if {$drivers != 1} { error "Net [$net getName] has $drivers drivers after the edits" }
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} { error "Net [$net getName] is named as a port that it does not carry" }
}

# Wide wires
# The chains' wires take twice the width on M4 to M7, which halves their resistance for a
# little more capacitance, so each span is quicker at no cost in cells.
create_ndr -name eco_wide -width {M4:M7 *2} -spacing {M4:M7 *1}
foreach net [lsort -unique $touched] {
    if {[string match eco_* [$net getName]] || [llength [$net getBTerms]]} { assign_ndr -ndr eco_wide -net [$net getName] }
}

# Legalize the new cells alone
legalize_changed $masters
# Wires of the touched nets
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Timing on the new routes
# Nets that the ECO left alone keep the base's extracted wires.
estimate_parasitics -global_routing
read_spef $::env(BASE_SPEF)
set before [list wns_before_route_ps [format %.1f [worst_slack -max -scene slow]] \
    hold_wns_before_route_ps [format %.1f [worst_slack -min]]]
report_checks -through [get_ports $moved_ports] -path_delay max -group_path_count 10 -format end -digits 1
report_checks -through [get_ports $moved_ports] -path_delay max -fields {slew cap fanout} -digits 1

# Route
set route_args [list -output_drc $reports/drc.rpt -top_routing_layer $top_routing_layer -verbose 1]
detailed_route {*}$route_args

# Repair on extracted wires
# The new wires push some of the strip's own nets aside, and sign-off reads the long paths along
# the strip up to 40 ps slower than the flow does. One round of repair on the extracted wires
# aims past that, with the clock tree left alone. It sizes and swaps threshold voltages first,
# and buffers only where that can't reach. The changed cells are then legalized and their nets
# routed again.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
lappend before wns_routed_ps [format %.1f [worst_slack -max -scene slow]] hold_wns_routed_ps [format %.1f [worst_slack -min]]
set masters [cell_masters]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer} -skip_last_gasp
legalize_changed $masters
global_route -end_incremental
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# Fill
filler_placement $fill_cells
check_placement
global_connect
save_stage

# Timing on extracted wires
extract_parasitics -ext_model_file $rules
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
report_checks -through [get_ports $moved_ports] -path_delay max -group_path_count 10 -format end -digits 1
write_stage_summary eco [list router_violations $violations base_buffers_removed $removed repeaters_added [llength $added] {*}$before]
