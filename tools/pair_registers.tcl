# Copy of a reference netlist whose registers carry the candidate's names where a metal-only ECO
# moved them onto spare flops, for a check that pairs registers by name:
#   tclsh tools/pair_registers.tcl -golden IN.v -out OUT.v -candidate CAND.v -top T \
#       -pairs {GOLDEN=CANDIDATE:same|inverted ..} [-spares PREFIX] [-spare_cell CELL] [-spare_clock NET]
#
# Each pair renames the reference's register GOLDEN to the candidate's instance CANDIDATE. With
# "same" the two store the same value; with "inverted" the copy stores the complement: an inverter
# goes before its D pin and another after its QN pin, so the reference's function stays as it was
# and only what the register stores turns over.
#
# Every flop of the candidate whose name begins with the spare prefix and that no pair names is
# an unused spare. Each one gets a partner of its name in the copy that drives nothing and whose
# D pin is 0, so the check holds the spare to that: loaded with 0 and read by nothing that shows.

set options [dict create -spares spare_ -spare_cell DFFHQNx1_ASAP7_75t_R -spare_clock clk {*}$argv]
foreach key {-golden -out -candidate -top -pairs} {
    if {![dict exists $options $key]} {
        puts stderr "usage: tclsh tools/pair_registers.tcl -golden IN.v -out OUT.v -candidate CAND.v -top T -pairs {GOLDEN=CANDIDATE:same|inverted ..}"
        exit 2
    }
}
# The kit's flops and latches, by the start of their cell names
set flop_cells {ASYNC_DFF|DFF|SDF|DHL|DLL}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc quote {name} { regsub -all {[][{}()*+?.\\^$|]} $name {\\&} }
# A Verilog name as written: escaped, with its closing blank, where it is no plain identifier
proc written {name} {
    expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}
}

set text [read_file [dict get $options -golden]]
set top [dict get $options -top]
if {![regexp -indices "(?:^|\n)\\s*module\\s+[quote $top]\\s*\\(" $text header]} {
    puts stderr "pair_registers: no module $top in [dict get $options -golden]"
    exit 1
}
set body_end [string first "endmodule" $text [lindex $header 1]]

# Flops of the candidate: instance name and cell
set candidate_flops [dict create]
foreach {- cell name} [regexp -all -line -inline "^\[ \t\]*((?:$flop_cells)\\w*)\[ \t\]+\\\\?(\\S+)\[ \t\]*\\(" [read_file [dict get $options -candidate]]] {
    dict set candidate_flops $name $cell
}

set added ""
set wires ""
set paired {}
set count 0
foreach pair [dict get $options -pairs] {
    if {![regexp {^(.+)=(.+):(same|inverted)$} $pair - golden candidate polarity]} {
        puts stderr "pair_registers: $pair is not GOLDEN=CANDIDATE:same|inverted"
        exit 1
    }
    if {![dict exists $candidate_flops $candidate]} {
        puts stderr "pair_registers: the candidate has no flop $candidate"
        exit 1
    }
    if {[regexp "\[\\s\\\\\][quote $candidate]\\s*\\(" [string range $text 0 $body_end]]} {
        puts stderr "pair_registers: the reference has an instance $candidate already"
        exit 1
    }
    # The register's instance, from its name to the end of its connections
    set pattern "(\n\\s*\[A-Za-z_\]\\w*\\s+)(\\\\[quote $golden]|[quote $golden])\\s*\\("
    if {[regexp -all -- $pattern [string range $text 0 $body_end]] != 1
        || ![regexp -indices -- $pattern $text - - name]} {
        puts stderr "pair_registers: the reference has no single register $golden"
        exit 1
    }
    set close [string first ");" $text [lindex $name 1]]
    set instance [string range $text [expr {[lindex $name 1] + 1}] $close]
    if {$polarity eq "inverted"} {
        incr count
        foreach {pin net new} [list D d_n_$count pair_d_$count QN q_n_$count pair_q_$count] {
            if {![regexp "\\.$pin\\(\\s*(\[^)\]*?)\\s*\\)" $instance - old]} {
                puts stderr "pair_registers: $golden has no pin $pin"
                exit 1
            }
            if {[string index $old 0] eq "\\"} {
                append old " "
            }
            regsub "\\.$pin\\(\[^)\]*\\)" $instance ".$pin\($new\)" instance
            append wires "  wire $new;\n"
            if {$pin eq "D"} {
                append added "  INVx1_ASAP7_75t_R pair_inv_$net (.A($old), .Y($new));\n"
            } else {
                append added "  INVx1_ASAP7_75t_R pair_inv_$net (.A($new), .Y($old));\n"
            }
        }
    }
    set text "[string range $text 0 [expr {[lindex $name 0] - 1}]][written $candidate] $instance[string range $text [expr {$close + 1}] end]"
    set body_end [string first "endmodule" $text [lindex $header 1]]
    lappend paired $candidate
    puts "pair_registers: $golden of the reference is $candidate of the candidate ($polarity)"
}

set spares 0
foreach name [lsort [dict keys $candidate_flops]] {
    if {[string first [dict get $options -spares] $name] != 0 || $name in $paired} {
        continue
    }
    if {[regexp "\[\\s\\\\\][quote $name]\\s*\\(" [string range $text 0 $body_end]]} {
        puts stderr "pair_registers: the reference has an instance $name already"
        exit 1
    }
    append added "  [dict get $options -spare_cell] [written $name] (.CLK([dict get $options -spare_clock]), .D(1'b0), .QN());\n"
    incr spares
}
puts "pair_registers: $spares unused spare flops of the candidate stand in the reference with D at 0"

# New wires are declared after the port list, before their first use; new cells come last.
set ports_end [expr {[string first ";" $text [lindex $header 1]] + 1}]
set channel [open [dict get $options -out] w]
puts -nonewline $channel "[string range $text 0 [expr {$ports_end - 1}]]\n$wires[string range $text $ports_end [expr {$body_end - 1}]]$added[string range $text $body_end end]"
close $channel
