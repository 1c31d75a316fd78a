# Floorplan: outline, rows, macros, taps and pins
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(VERILOG_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    lsort -dictionary $names
}

# Macros by query
set srams [instances_of $sram_master]
set banks {}
if {[info exists bank_master]} { set banks [instances_of $bank_master] }
if {[llength $srams] % 2} { error "SRAMs come in facing pairs, found [llength $srams]" }

set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set pair_width [expr {2 * $sram_width + 2 * $sram_halo + $sram_corridor}]
set row_height [um [[$db findMaster $tap_master] getHeight]]

proc pair_origins {die_width} {
    global banks pair_width
    if {[llength $banks]} { return {0.0} }
    list 0.0 [expr {$die_width - $pair_width}]
}

proc keepout_area {die_width die_height} {
    global sram_width sram_height sram_halo sram_corridor
    set area 0.0
    foreach x0 [pair_origins $die_width] {
        foreach x [list $x0 [expr {$x0 + $sram_width + 2 * $sram_halo + $sram_corridor}]] {
            set left [expr {max(0.0, $x - $sram_halo)}]
            set right [expr {min($die_width, $x + $sram_width + $sram_halo)}]
            set top [expr {min($die_height, $sram_height + $sram_halo)}]
            set area [expr {$area + ($right - $left) * $top}]
        }
    }
    return $area
}

# Outline
if {[llength $banks]} {
    set bank [[$block findInst [lindex $banks 0]] getMaster]
    set bank_width [um [$bank getWidth]]
    set bank_height [um [$bank getHeight]]
    set west_region [snap $top_west_region $pin_grid]
    set channel [snap $top_channel $pin_grid]
    # Banks stand in rows under the strip, bank 0 at the north-west and the rest in reading order.
    if {![info exists bank_rows]} { set bank_rows 1 }
    set bank_columns [expr {int(ceil([llength $banks] / double($bank_rows)))}]
    set die_width [expr {$west_region + $bank_columns * $bank_width + ($bank_columns - 1) * $channel}]
    set die_height [snap [expr {$bank_rows * $bank_height + ($bank_rows - 1) * $channel + $top_strip}] [expr {2 * $row_height}]]
} elseif {[info exists die_outline]} {
    lassign $die_outline die_width die_height
} else {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(.+)_ASAP7_75t_(.+)$} [$master getName] -> base flavor] && [dict exists $scan_twins $base]} {
            set master [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavor]
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set row_area [expr {$cell_area * $placement_growth * 100.0 / $utilization}]
    set keepout [keepout_area [expr {2 * $pair_width + 100.0}] [expr {$sram_height + 100.0}]]
    set area [expr {$row_area + $keepout}]

    # The height solves aspect * (H + strip) = west + channels + banks * area / H.
    set banks_in_row 4
    set fixed [expr {$top_west_region + ($banks_in_row - 1) * $top_channel}]
    set b [expr {$top_aspect * $top_strip - $fixed}]
    set height [expr {(-$b + sqrt($b * $b + 4.0 * $top_aspect * $banks_in_row * $area)) / (2.0 * $top_aspect)}]
    set height [expr {max($height, $sram_height + $sram_halo + $min_rows_above_srams)}]
    set die_height [snap $height [expr {2 * $row_height}]]
    set die_width [expr {max($area / $die_height, 2 * $pair_width + 2 * $sram_halo)}]
    set die_width [snap_up $die_width $pin_grid]
    puts [format "Outline: cells %.1f um2 after scan swap, rows %.1f um2, keepout %.1f um2" $cell_area $row_area $keepout]
    set top_width [expr {$fixed + $banks_in_row * $die_width}]
    puts [format "Outline: top row %.1f x %.1f um, aspect %.2f" $top_width [expr {$die_height + $top_strip}] \
        [expr {$top_width / ($die_height + $top_strip)}]]
}
puts [format "Outline: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl

proc place_fixed {name x y orientation halo} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set margin [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    odb::dbBox_create [[ord::get_db_block] findInst $name] $margin $margin $margin $margin
}

# SRAM pairs
# Pins are on the left edge, so the west SRAM of a pair is mirrored and both face the corridor.
set remaining $srams
foreach x0 [pair_origins $die_width] {
    if {[llength $remaining] < 2} break
    set remaining [lassign $remaining west east]
    place_fixed $west $x0 0 MY $sram_halo
    place_fixed $east [expr {$x0 + $sram_width + 2 * $sram_halo + $sram_corridor}] 0 R0 $sram_halo
}
if {[llength $remaining]} { error "No room for SRAMs $remaining" }

# Bank rows
set position 0
set bank_grid {}
foreach name $banks {
    set column [expr {$position % $bank_columns}]
    set row [expr {$bank_rows - 1 - $position / $bank_columns}]
    set x [expr {$west_region + $column * ($bank_width + $channel)}]
    set y [expr {$row * ($bank_height + $channel)}]
    dict lappend bank_grid $row $name
    set orientation R0
    if {$mirror_east_banks && $column >= $bank_columns / 2} {
        # A mirrored bank's pins land half a track off ours unless it moves west by half a pitch.
        set orientation MY
        set pitch [um [[[$db getTech] findLayer [lindex $pin_ver_layers 0]] getPitch]]
        set x [expr {$x - $pitch / 2}]
    }
    place_fixed $name $x $y $orientation $bank_halo
    incr position
}

# Rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo
# Channels between banks carry wires only: cells placed there would need more tracks out of the
# channel than its width gives. The taps that tapcell put into them go again, and so do the
# channel's rows, which would otherwise stand without a tap.
proc clear_channel {channel_box} {
    global tap_master
    set block [ord::get_db_block]
    lassign $channel_box x1 y1 x2 y2
    odb::dbBlockage_create $block {*}$channel_box
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            odb::dbRow_destroy $row
        }
    }
}

foreach row [lsort -integer [dict keys $bank_grid]] {
    set names [dict get $bank_grid $row]
    foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
        set left_box [[$block findInst $left] getBBox]
        set right_box [[$block findInst $right] getBBox]
        clear_channel [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    }
}

# A channel between bank rows runs the rows' whole length. The site rows that cross it come
# from the west region, so they are cut back to the west bank's halo there. A level that
# relays the lower row's outputs keeps the rows over each lower bank for the relays alone.
foreach lower [lrange [lsort -integer [dict keys $bank_grid]] 0 end-1] {
    set upper [expr {$lower + 1}]
    set halo [expr {round($bank_halo * $dbu)}]
    set below [[$block findInst [lindex [dict get $bank_grid $lower] 0]] getBBox]
    set above [[$block findInst [lindex [dict get $bank_grid $upper] 0]] getBBox]
    set east [[$block findInst [lindex [dict get $bank_grid $lower] end]] getBBox]
    set west_end [expr {[$below xMin] - $halo}]
    set spans [list [list 0 $west_end]]
    set gaps {}
    set gap_start $west_end
    if {[info exists channel_relay_rows] && $channel_relay_rows} {
        foreach name [dict get $bank_grid $lower] {
            set bank_box [[$block findInst $name] getBBox]
            lappend spans [list [$bank_box xMin] [$bank_box xMax]]
            lappend gaps [list $gap_start [$bank_box xMin]]
            set gap_start [$bank_box xMax]
        }
        if {$gap_start < [$east xMax]} { lappend gaps [list $gap_start [$east xMax]] }
    } else {
        lappend gaps [list $west_end [$east xMax]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$below yMax] || [$box yMin] >= [$above yMin] || [$box xMin] >= $west_end || [$box xMax] <= $west_end} continue
        set site [$row getSite]
        set name [$row getName]
        set orientation [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        set origin_y [lindex [$row getOrigin] 1]
        set row_start [$box xMin]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set piece 0
        foreach span $spans {
            lassign $span from to
            set from [expr {max($from, $row_start)}]
            set to [expr {min($to, $row_end)}]
            set sites [expr {($to - $from) / [$site getWidth]}]
            if {$sites <= 0} continue
            set piece_name [expr {$piece ? "${name}_$piece" : $name}]
            odb::dbRow_create $block $piece_name $site $from $origin_y $orientation $direction $sites $spacing
            incr piece
        }
    }
    foreach gap $gaps {
        lassign $gap from to
        clear_channel [list $from [$below yMax] $to [$above yMin]]
    }
}
insert_tiecells TIELOx1_ASAP7_75t_L/L -prefix TIE_ZERO_
insert_tiecells TIEHIx1_ASAP7_75t_L/H -prefix TIE_ONE_

# Pins
# A level with a pin-order file takes every pin from it, the clock included.
if {[info exists pin_order]} {
    place_pin_order $pin_order
} else {
    set placed {}
    foreach {side from to patterns} $pin_rules {
        set length [expr {$side in {top bottom} ? $die_width : $die_height}]
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                set name [get_name $port]
                if {$name ne $clock_port && $name ni $placed} { lappend names $name }
            }
        }
        if {![llength $names]} { error "No ports match $patterns" }
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side [expr {$from * $length}] [expr {$to * $length}]]
        lappend placed {*}$names
    }
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name ne $clock_port && $name ni $placed} { error "Port $name matches no pin rule" }
    }

    # The clock goes in the middle of a top or bottom pin edge, or at the strip on a side edge.
    if {$clock_side in {top bottom}} {
        set clock_layer [lindex $pin_ver_layers end]
        set clock_location [list [expr {$die_width / 2}] [expr {$clock_side eq "top" ? $die_height : 0}]]
    } else {
        set clock_layer [lindex $pin_hor_layers end]
        set clock_location [list [expr {$clock_side eq "left" ? 0 : $die_width}] [expr {$die_height - $top_strip / 2}]]
    }
    place_pin -pin_name $clock_port -layer $clock_layer -location $clock_location -force_to_die_boundary
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}

save_stage
