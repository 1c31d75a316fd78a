# Hand-off views of one revision against its routed layout and its mode SDC
# usage: HANDOFF_DIR=DIR HANDOFF_FIGURES=PREFIX HANDOFF_LEVELS="LEVEL DEF ..." sta -exit scripts/check_handoff.tcl
# The figures of each mode SDC and of its plain copy are PREFIX-LEVEL-MODE-original.txt and
# PREFIX-LEVEL-MODE-plain.txt, as sdc_figures.tcl writes them.

set dir $::env(HANDOFF_DIR)
set figures_prefix $::env(HANDOFF_FIGURES)
set corners {slow typical fast}
set modes {func shift}
set tolerance_um 5e-4
set tolerance_ps 0.01

set failures 0
proc fail {fault level message} {
    puts "FAIL $fault $level: $message"
    incr ::failures
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Elements of a list that are not in another
proc without {items others} {
    set result {}
    foreach item $items {
        if {$item ni $others} { lappend result $item }
    }
    return $result
}

# Die (um) and pin names of a DEF
proc def_outline {path} {
    set file [open $path]
    set units ""
    set die ""
    set pins {}
    set in_pins 0
    while {[gets $file line] >= 0} {
        if {$in_pins} {
            if {[string match "END PINS*" $line]} break
            if {[regexp {^\s*- (\S+) } $line -> name]} { lappend pins $name }
        } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^PINS \d+} $line]} {
            set in_pins 1
        }
    }
    close $file
    if {$units eq "" || $die eq ""} { error "$path: no units or die area" }
    list [lmap value $die { expr {double($value) / $units} }] $pins
}

# Size, pins (use and rectangles with their layer) and obstructions by layer of a LEF macro
proc lef_macro {path} {
    set size ""
    set pins {}
    set obstructions {}
    set pin ""
    set in_obs 0
    set layer ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            dict set pins $pin [dict create use SIGNAL rects {}]
        } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
            dict set pins $pin use $use
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {$in_obs} {
                dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
            } elseif {$pin ne ""} {
                dict set pins $pin rects [linsert [dict get $pins $pin rects] end [list $layer $x1 $y1 $x2 $y2]]
            }
        }
    }
    list $size $pins $obstructions
}

# Worst clock-to-output, setup and hold (ps) over every pin and table entry of a Liberty file
proc liberty_figures {path} {
    set figures {}
    set type ""
    set table ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
            if {$group eq "timing"} { set type "" }
            set table $group
            continue
        }
        regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
        if {![regexp {^\s*(values\s*\(\s*)?"([-+0-9.eE, ]+)"} $line -> -> numbers]} continue
        set kind ""
        if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} { set kind clock_to_output }
        if {[regexp {^(setup|hold)_} $type -> check] && $table in {rise_constraint fall_constraint}} { set kind $check }
        if {$kind eq ""} continue
        foreach value [split $numbers ,] {
            set value [string trim $value]
            if {![dict exists $figures $kind] || $value > [dict get $figures $kind]} { dict set figures $kind $value }
        }
    }
    return $figures
}

# Figures of an SDC as sdc_figures.tcl writes them: the check_setup report and numbers by name
proc sdc_figures {path} {
    set report {}
    set numbers {}
    foreach line [split [read_file $path] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(.*)$} $line -> name value]} { error "$path: line not understood: $line" }
        if {$name eq "check_setup"} {
            lappend report $value
        } elseif {[string is double -strict $value]} {
            dict set numbers $name $value
        } else {
            error "$path: line not understood: $line"
        }
    }
    if {![dict size $numbers]} { error "$path: no figures" }
    list $report $numbers
}

foreach {level def} $::env(HANDOFF_LEVELS) {
    # Files
    set views [list $level.lef $level.v $level.gds]
    foreach corner $corners { lappend views ${level}_$corner.lib ${level}_$corner.spef }
    foreach mode $modes { lappend views ${level}_$mode.sdc }
    set missing {}
    foreach view $views {
        if {![file exists $dir/$view] || [file size $dir/$view] == 0} { lappend missing $view }
    }
    if {[llength $missing]} {
        fail files $level "missing or empty: $missing"
    } else {
        puts "pass files $level: [llength $views] views"
    }

    # LEF
    if {[catch {
        lassign [def_outline $def] die def_pins
        lassign [lef_macro $dir/$level.lef] size pins obstructions
    } message]} {
        fail lef-read $level $message
    } else {
        lassign $die x1 y1 x2 y2
        set width [expr {$x2 - $x1}]
        set height [expr {$y2 - $y1}]
        set faults $failures
        if {[llength $size] != 2 || abs([lindex $size 0] - $width) > $tolerance_um || abs([lindex $size 1] - $height) > $tolerance_um} {
            fail lef-size $level "SIZE $size, die [format {%.3f x %.3f} $width $height]"
        }
        set absent [without $def_pins [dict keys $pins]]
        set extra [without [dict keys $pins] $def_pins]
        if {[llength $absent] || [llength $extra]} {
            fail lef-pins $level "not in the LEF: [lrange $absent 0 9], not in the DEF: [lrange $extra 0 9]"
        }
        set inside {}
        set covered {}
        dict for {pin info} $pins {
            if {[dict get $info use] in {POWER GROUND}} continue
            set on_edge 0
            foreach rect [dict get $info rects] {
                lassign $rect layer px1 py1 px2 py2
                if {abs($px1 - $x1) < $tolerance_um || abs($py1 - $y1) < $tolerance_um
                    || abs($px2 - $x2) < $tolerance_um || abs($py2 - $y2) < $tolerance_um} {
                    set on_edge 1
                }
                if {![dict exists $obstructions $layer]} continue
                foreach box [dict get $obstructions $layer] {
                    lassign $box ox1 oy1 ox2 oy2
                    if {min($px2, $ox2) > max($px1, $ox1) && min($py2, $oy2) > max($py1, $oy1)} {
                        lappend covered $pin
                        break
                    }
                }
            }
            if {!$on_edge} { lappend inside $pin }
        }
        set covered [lsort -unique $covered]
        if {[llength $inside]} { fail lef-edge $level "[llength $inside] pins off the die's edge: [lrange $inside 0 9]" }
        if {[llength $covered]} { fail lef-access $level "[llength $covered] pins under an obstruction: [lrange $covered 0 9]" }
        if {$failures == $faults} {
            puts "pass lef $level: [join $size { x }] um, [dict size $pins] pins, each signal pin on an edge and clear of the obstructions"
        }
    }

    # Liberty
    set liberty {}
    foreach corner $corners {
        set path $dir/${level}_$corner.lib
        if {[catch {read_liberty $path} message]} {
            fail liberty-read $level "$path: $message"
        } else {
            dict set liberty $corner [liberty_figures $path]
        }
    }
    if {[dict size $liberty] == [llength $corners]} {
        set faults $failures
        set line {}
        foreach {kind sequence} {clock_to_output {slow typical fast} setup {slow typical fast} hold {slow fast}} {
            set values {}
            foreach corner $sequence {
                if {[dict exists $liberty $corner $kind]} { lappend values [dict get $liberty $corner $kind] }
            }
            if {[llength $values] != [llength $sequence]} {
                fail liberty-arcs $level "no $kind arc at some of $sequence"
                continue
            }
            foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] {
                if {$faster >= $slower} {
                    fail liberty-order $level "worst $kind [join $values { / }] ps at [join $sequence { / }] does not fall"
                    break
                }
            }
            lappend line "$kind [join $values { / }] ps at [join $sequence { / }]"
        }
        if {$failures == $faults} { puts "pass liberty $level: worst [join $line {, }]" }
    }

    # SDC
    foreach mode $modes {
        set path $dir/${level}_$mode.sdc
        if {![file exists $path]} continue
        set faults $failures
        set sources 0
        foreach line [split [read_file $path] \n] {
            if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} { incr sources }
        }
        if {$sources} { fail sdc-source $level "$path sources a file or calls the sign-off helper ($sources lines)" }
        if {[catch {
            lassign [sdc_figures $figures_prefix-$level-$mode-original.txt] original_report original_numbers
            lassign [sdc_figures $figures_prefix-$level-$mode-plain.txt] plain_report plain_numbers
        } message]} {
            fail sdc-figures $level $message
            continue
        }
        set added [without $plain_report $original_report]
        set lost [without $original_report $plain_report]
        if {[llength $added] || [llength $lost]} {
            fail sdc-unconstrained $level "$mode: the plain SDC's check_setup adds [lrange $added 0 5] and lacks [lrange $lost 0 5]"
        }
        set differ {}
        dict for {name value} $original_numbers {
            if {![dict exists $plain_numbers $name]} {
                lappend differ "no $name"
            } elseif {abs([dict get $plain_numbers $name] - $value) > $tolerance_ps} {
                lappend differ "$name $value, plain [dict get $plain_numbers $name]"
            }
        }
        if {[llength $differ]} { fail sdc-slack $level "$mode: [join $differ {; }]" }
        if {$failures == $faults} {
            puts "pass sdc $level $mode: the plain SDC reads back with the same check_setup report\
                ([llength $original_report] lines) and [dict size $original_numbers] equal figures"
        }
    }
}

exit [expr {$failures > 0}]
