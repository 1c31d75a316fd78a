# Spare cell clusters, after the first global placement and before the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[$db findMaster $tap_master] getWidth]
set row_height [[$db findMaster $tap_master] getHeight]
if {![info exists spare_clusters_without_flops]} { set spare_clusters_without_flops {} }

# Each cluster stands in two rows from its point eastwards, the flops first. The detailed
# placement after repair legalizes it with its neighbours.
set spare_cells 0
foreach {cluster x y} $spare_clusters {
    set left [expr {round($x * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
    set bottom [expr {round($y * [$block getDbUnitsPerMicron] / $row_height) * $row_height}]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set offsets [list $left $left]
    set row 0
    foreach {role master_name} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master ne "NULL" && [$master isSequential] && $cluster in $spare_clusters_without_flops} continue
        if {$master eq "NULL"} { error "Spares: no cell $master_name" }
        set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
        $inst setLocation [lindex $offsets $row] [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
        set row [expr {[lindex $offsets 0] > [lindex $offsets 1]}]

        # Flops take the ungated clock and the scan enable, and their scan input from the stitch.
        # Every other input is tied low, and outputs stay open.
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI {}
                default { $iterm connect $low }
            }
        }
        if {[string match TIELO* $master_name]} {
            [$inst findITerm L] connect $low
        }
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
        incr spare_cells
    }
    $low setDoNotTouch 1
}
global_connect
puts "Spares: [expr {[llength $spare_clusters] / 3}] clusters, $spare_cells cells"
