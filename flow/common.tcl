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

source [file join [file dirname [info script]] $::env(DESIGN_NAME).tcl]
