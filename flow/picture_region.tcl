# Picture of a region of the top with a list of nets highlighted, and close-ups of the spares in use
source [file join [file dirname [info script]] common.tcl]

# Highlights are drawn by the GUI alone, so a batch session would leave them out without a word.
if {![gui::enabled]} { error "picture_region.tcl needs openroad -gui (with QT_QPA_PLATFORM=offscreen)" }

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set list [open $::env(HIGHLIGHT_NETS)]
set net_names [regexp -all -inline {\S+} [read $list]]
close $list
if {![llength $net_names]} { error "$::env(HIGHLIGHT_NETS) lists no nets" }

set nets {}
foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$::env(HIGHLIGHT_NETS): no net $name in $::env(DEF_FILE)" }
    lappend nets $net
}

# Spares in use
# A spare is in use when its output drives a listed net. Tie cells are left out, since their
# nets are listed whenever a spare input leaves them.
set used_spares {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
            lappend used_spares [$inst getName]
        }
    }
}
set used_spares [lsort -unique $used_spares]
if {![llength $used_spares]} { error "no spare drives a net of $::env(HIGHLIGHT_NETS)" }

# Highlights
# Group 4 draws in red, group 2 in cyan and group 1 in yellow.
foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $used_spares} {
        gui::highlight_net [$net getName] 4
    } else {
        gui::highlight_net [$net getName] 2
    }
}
foreach name $used_spares { gui::highlight_inst $name 1 }
puts "Picture: [llength $nets] nets, [llength $used_spares] spares in use: $used_spares"

# Clusters
# Each cluster's box in um, as x0 y0 x1 y1 around its cells, and its spares in use
set cluster_boxes [dict create]
set cluster_roles [dict create]
foreach {cluster target_x target_y} $spare_clusters {
    set box {}
    foreach {role master} $spare_mix {
        set name spare_${cluster}_$role
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set cell [$inst getBBox]
        set cell [list [um [$cell xMin]] [um [$cell yMin]] [um [$cell xMax]] [um [$cell yMax]]]
        if {![llength $box]} { set box $cell }
        set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
            [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
        if {$name in $used_spares} { dict lappend cluster_roles $cluster $role }
    }
    if {[llength $box]} { dict set cluster_boxes $cluster $box }
}

# Region
lassign $::env(IMAGE_AREA) area_x0 area_y0 area_x1 area_y1
dict for {cluster box} $cluster_boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {$x < $area_x0 || $x > $area_x1 || $y1 < $area_y0 || $y1 > $area_y1} continue
    set color [expr {[dict exists $cluster_roles $cluster] ? "yellow" : "gray"}]
    gui::add_label $x [expr {$y1 + 0.4}] $cluster "bottom center" $color 15
}

if {[info exists ::env(LEGEND_AT)]} {
    lassign $::env(LEGEND_AT) legend_x legend_y
    set step 2.5
    if {[info exists ::env(LEGEND_STEP)]} { set step $::env(LEGEND_STEP) }
    gui::add_label $legend_x $legend_y "nets driven by the spares in use" "left center" red 15
    gui::add_label $legend_x [expr {$legend_y - $step}] "other nets with a changed pin" "left center" cyan 15
    gui::add_label $legend_x [expr {$legend_y - 2 * $step}] "clusters with spares in use, filled below" "left center" yellow 15
    gui::add_label $legend_x [expr {$legend_y - 3 * $step}] "clusters with none in use" "left center" gray 15
    set ruler_y [expr {$legend_y - 4.2 * $step}]
    gui::add_ruler $legend_x $ruler_y [expr {$legend_x + 10}] $ruler_y
}

# Only the highlighted nets are drawn, over the cells' outlines, fill and taps apart.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set width 1500
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
save_image -area [list $area_x0 $area_y0 $area_x1 $area_y1] -width $width $::env(IMAGE_FILE)

# Close-ups
# One for each cluster with spares in use, from west to east. With the layers off, every cell
# is an outline and the spares in use are filled.
if {![info exists ::env(CLOSEUP_DIR)]} return
file mkdir $::env(CLOSEUP_DIR)
gui::clear_labels
gui::set_display_controls "Layers/*" visible false

set closeup_width 5.4
set closeup_height 2.8
set closeup_pixels 496
if {[info exists ::env(CLOSEUP_WIDTH)]} { set closeup_pixels $::env(CLOSEUP_WIDTH) }

set used_clusters [lsort -real -index 1 [lmap cluster [dict keys $cluster_roles] {
    list $cluster [lindex [dict get $cluster_boxes $cluster] 0]
}]]
set rank 0
foreach entry $used_clusters {
    set cluster [lindex $entry 0]
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2 - $closeup_width / 2}]
    set y [expr {($y0 + $y1) / 2 - $closeup_height / 2}]
    gui::add_label [expr {$x + 0.15}] [expr {$y + $closeup_height - 0.15}] \
        "$cluster: [join [dict get $cluster_roles $cluster] {, }]" "top left" yellow 15
    gui::add_ruler [expr {$x + 0.15}] [expr {$y + 0.25}] [expr {$x + 1.15}] [expr {$y + 0.25}]
    incr rank
    save_image -area [list $x $y [expr {$x + $closeup_width}] [expr {$y + $closeup_height}]] -width $closeup_pixels \
        [file join $::env(CLOSEUP_DIR) closeup_${rank}_$cluster.png]
    gui::clear_labels
    gui::clear_rulers
}
