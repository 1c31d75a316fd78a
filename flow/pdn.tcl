# Power grid
source [file join [file dirname [info script]] common.tcl]

load_stage

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
foreach layer $pdn_rails {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $pdn_connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# Macro grids
# Each macro joins the straps above it through its own supply pins, inside its halo.
foreach {master connect} $pdn_macro_connects {
    lassign $connect lower upper cut_pitch
    set name grid_$master
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $master -halo $sram_halo
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

pdngen

# pdngen also makes pins of the rail ends at the die edge; only the straps of the pin layer stay pins.
set tech [[ord::get_db] getTech]
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] eq $pdn_pin_layer} {
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes { odb::dbBox_create $bpin [$tech findLayer $pdn_pin_layer] {*}$shape }
        $bpin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage
