# Copy of a netlist whose top module no longer has the named output ports:
#   tclsh tools/remove_ports.tcl IN.v OUT.v TOP PORT..
# Each port becomes a plain wire, so the logic that drives it stays.

lassign $argv source target top
set ports [lrange $argv 3 end]
if {$target eq "" || $top eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh tools/remove_ports.tcl IN.v OUT.v TOP PORT.."
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# Header and body of the top module
if {![regexp -indices "(?:^|\n)\\s*module\\s+$top\\s*\\(" $text header]} {
    puts stderr "remove_ports: no module $top in $source"
    exit 1
}
set list_start [lindex $header 1]
set list_end [string first ")" $text $list_start]
set body_end [string first "endmodule" $text $list_end]
set names [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ","]
set body [string range $text [expr {$list_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    set kept [lsearch -all -inline -not -exact [lmap name $names { string trim $name }] $port]
    if {[llength $kept] != [llength $names] - 1} {
        puts stderr "remove_ports: $top has no port $port"
        exit 1
    }
    set names $kept
    set count [regsub -all "(\n\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]
    if {$count != 1} {
        puts stderr "remove_ports: $top declares output $port $count times"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 $list_start]
puts -nonewline $channel "[join $names {, }])"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
