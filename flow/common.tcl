# ASAP7 platform
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_flavors {L R SL}
set cell_lefs [lmap vt $threshold_flavors { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set sram_power 0.0035
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Corners
# The flow times at the slow corner (SS, 0.63 V, 100 C); a bank view is also written at the fast one.
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set process_corner [dict get {slow SS fast FF} $corner]
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process_corner}_nldm_*.lib*]
    }
}

# Scan twins
# ASAP7's SDFH cells have QN only and no reset, so only the QN flops have a twin.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Spare cells
# Every cluster holds the same mix, role and cell. The kit has no two-input mux, so an AO22 with
# a spare inverter on the select stands in for one.
set spare_mix {
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L
    nor1 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L
    inv1 INVx2_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    buf4 BUFx4_ASAP7_75t_L
    buf12 BUFx12f_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
}

# Block outline
# The top is one row of west region, four banks and three channels, under a strip;
# the bank takes the height that keeps this row at the aspect below.
set top_west_region 70.0
set top_channel 8.0
set top_strip 30.0
set top_aspect 6.3
set pin_grid 0.432

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc read_lefs {} {
    global tech_lef cell_lefs sram_lef
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    foreach lef [env_list ADDITIONAL_LEFS] { read_lef $lef }
}

proc read_libraries {} {
    global cell_libs sram_lib
    read_lefs
    foreach lib $cell_libs { read_liberty $lib }
    read_liberty $sram_lib
    foreach lib [env_list ADDITIONAL_LIBS] { read_liberty $lib }
}

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

proc load_stage {} {
    global platform dont_use_cells
    read_libraries
    read_db $::env(IN_DB)
    read_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

proc save_stage {} {
    write_db $::env(OUT_DB)
    write_def [file rootname $::env(OUT_DB)].def
}

# Pin order files
# One pin a line: EDGE OFFSET_UM LAYER PIN, and optionally WIDTH_UM DEPTH_UM, without which the
# pin takes the layer's own size. The offset runs along the edge from the die's lower-left corner
# to the pin's centre, the width along the edge and the depth into the die. Lines go by edge in the
# order below and by offset within an edge, and a line starting with # is a comment.
set pin_edges {left top right bottom}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc pin_order_error {faults} {
    set shown [lrange $faults 0 9]
    if {[llength $faults] > 10} { lappend shown "and [expr {[llength $faults] - 10}] more" }
    error "Pin order: [join $shown {; }]"
}

# Entries of a pin-order file, each a list: edge offset layer pin width depth line
proc read_pin_order {file} {
    global pin_edges
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set entries {}
    set faults {}
    set seen {}
    set previous {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        set where "$file:$number"
        if {[llength $fields] ni {4 6}} {
            lappend faults "$where: [llength $fields] fields, 4 or 6 wanted"
            continue
        }
        lassign $fields edge offset layer pin width depth
        if {$edge ni $pin_edges} {
            lappend faults "$where: edge $edge is none of $pin_edges"
            continue
        }
        set numbers [concat $offset [lrange $fields 4 end]]
        if {[llength [lsearch -all -regexp -not $numbers {^[0-9]+\.[0-9]{3}$}]] || ($width ne "" && ($width == 0 || $depth == 0))} {
            lappend faults "$where: lengths go in um with three decimals, not [join $numbers { }]"
            continue
        }
        if {[dict exists $seen $pin]} {
            lappend faults "$where: $pin again, first on line [dict get $seen $pin]"
            continue
        }
        dict set seen $pin $number
        set rank [lsearch $pin_edges $edge]
        if {[llength $previous] && ($rank < [lindex $previous 0] || ($rank == [lindex $previous 0] && $offset < [lindex $previous 1]))} {
            lappend faults "$where: $pin is out of order, lines go by edge ($pin_edges) and offset"
        }
        set previous [list $rank $offset]
        lappend entries [list $edge $offset $layer $pin $width $depth $number]
    }
    if {![llength $entries] && ![llength $faults]} { lappend faults "$file lists no pins" }
    if {[llength $faults]} { pin_order_error $faults }
    return $entries
}

# Box of a pin-order entry on the die in database units, as x1 y1 x2 y2
# Without a size, the pin takes the layer's width and the depth that meets its minimum area,
# as the pin placer draws it.
proc pin_order_box {entry} {
    lassign $entry edge offset layer pin width depth
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] == 0} { error "$layer is not a routing layer" }
    set direction [expr {$edge in {top bottom} ? "VERTICAL" : "HORIZONTAL"}]
    if {[$tech_layer getDirection] ne $direction} {
        error "$layer is [string tolower [$tech_layer getDirection]] and takes no pin on the $edge edge"
    }
    if {$width eq ""} {
        set grid [expr {max(1, [$tech getManufacturingGrid])}]
        set width [$tech_layer getWidth]
        # Some builds of the database give the minimum area in database units squared, others in
        # um2, which is always below the width squared.
        set area [$tech_layer getArea]
        if {$area < $width * $width} { set area [expr {$area * $dbu * $dbu}] }
        set depth [expr {max($width, int(ceil(double($area) / $width / $grid - 1e-9)) * $grid)}]
    } else {
        set width [expr {round($width * $dbu)}]
        set depth [expr {round($depth * $dbu)}]
    }

    set die [$block getDieArea]
    set length [expr {$edge in {top bottom} ? [$die dx] : [$die dy]}]
    set low [expr {round($offset * $dbu) - $width / 2}]
    set high [expr {$low + $width}]
    if {$low < 0 || $high > $length} {
        error [format "%s at %.3f um lies off the %s edge, which is %.3f um long" $pin $offset $edge [um $length]]
    }
    switch $edge {
        left { list [$die xMin] [expr {[$die yMin] + $low}] [expr {[$die xMin] + $depth}] [expr {[$die yMin] + $high}] }
        right { list [expr {[$die xMax] - $depth}] [expr {[$die yMin] + $low}] [$die xMax] [expr {[$die yMin] + $high}] }
        bottom { list [expr {[$die xMin] + $low}] [$die yMin] [expr {[$die xMin] + $high}] [expr {[$die yMin] + $depth}] }
        top { list [expr {[$die xMin] + $low}] [expr {[$die yMax] - $depth}] [expr {[$die xMin] + $high}] [$die yMax] }
    }
}

# Places the pins of a pin-order file whose names match one of the patterns, or moves them
# where they are placed already. With every pin wanted, each signal port must be in the file.
proc place_pin_order {file {patterns *}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set entries [read_pin_order $file]

    # Ports
    set faults {}
    set listed {}
    foreach entry $entries {
        lassign $entry edge offset layer pin width depth line
        dict set listed $pin 1
        if {[matches_any $pin $patterns] && [$block findBTerm $pin] eq "NULL"} { lappend faults "$file:$line: no port $pin" }
    }
    if {$patterns eq "*"} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
                lappend faults "port [$bterm getName] is missing from $file"
            }
        }
    }
    if {[llength $faults]} { pin_order_error $faults }

    # Pins
    # place_pin gives a shape of odd size one more unit to keep it centred on its location, so
    # such a shape is drawn again at the size that the file asks for.
    set placed 0
    suppress_message PPL 70
    foreach entry $entries {
        lassign $entry edge offset layer pin width depth line
        if {![matches_any $pin $patterns]} continue
        if {[catch {pin_order_box $entry} box]} {
            lappend faults "$file:$line: $box"
            continue
        }
        lassign $box x1 y1 x2 y2
        if {$edge in {top bottom}} {
            set location [list [um [expr {($x1 + $x2) / 2.0}]] [um $y1]]
            set along {0 2}
        } else {
            set location [list [um $x1] [um [expr {($y1 + $y2) / 2.0}]]]
            set along {1 3}
        }
        set size [list [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
        if {[catch {place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary} message]} {
            lappend faults "$file:$line: $message"
            continue
        }

        set bterm [$block findBTerm $pin]
        set bpins [$bterm getBPins]
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        set drawn [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set wanted_centre [expr {([lindex $box [lindex $along 0]] + [lindex $box [lindex $along 1]]) / 2.0}]
        set drawn_centre [expr {([lindex $drawn [lindex $along 0]] + [lindex $drawn [lindex $along 1]]) / 2.0}]
        if {abs($drawn_centre - $wanted_centre) > 0.5} {
            lappend faults [format "%s:%d: %s went to %.3f um, since %.3f um is off the %s tracks or blocked" $file $line $pin \
                [um $drawn_centre] $offset $layer]
            continue
        }
        if {$drawn ne $box} {
            set status [[lindex $bpins 0] getPlacementStatus]
            foreach bpin $bpins { odb::dbBPin_destroy $bpin }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
            $bpin setPlacementStatus $status
        }
        incr placed
    }
    unsuppress_message PPL 70
    if {[llength $faults]} { pin_order_error $faults }
    puts "Pin order: $placed pins placed from $file"
}

source [file join [file dirname [info script]] $::env(DESIGN_NAME).tcl]
# A revision of a level changes some of its settings.
if {[info exists ::env(REVISION)] && $::env(REVISION) ni {"" base}} {
    source [file join [file dirname [info script]] $::env(DESIGN_NAME)_$::env(REVISION).tcl]
}
# A speed grade other than the first changes some settings of each level.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
