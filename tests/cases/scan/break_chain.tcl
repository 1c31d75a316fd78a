# A placed bank netlist with one chain cut in the middle, its middle flop's SI tied low
source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_lefs
read_db $::env(IN_DB)
set block [ord::get_db_block]
set chain $::env(BROKEN_CHAIN)

# Scan loads of a net, through the buffers and inverters that repair added
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

set flops {}
set net [[$block findBTerm scan_in\[$chain\]] getNet]
while {[llength [set next [scan_loads $net]]] == 1} {
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
}
if {[llength $flops] < 2} { error "chain $chain traced to [llength $flops] flops only" }
set middle [lindex $flops [expr {[llength $flops] / 2}]]
puts "Chain $chain: [llength $flops] flops traced, cut at flop [expr {[llength $flops] / 2 + 1}] ([$middle getName])"

# Cut
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $low
set scan_input [$middle findITerm SI]
$scan_input disconnect
$scan_input connect $low

write_verilog -remove_cells [list $tap_master] $::env(OUT_NETLIST)
