# Copy of a netlist with the D pin of one register left open
# The register then never takes its reset value and holds X from the start.
lassign $argv in_file out_file register

set in [open $in_file]
set lines [split [read $in] "\n"]
close $in

# Instances are named after their register, with a suffix after a dollar sign.
set patched 0
set inside 0
set result {}
foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+\(} $line -> cell name]} {
        regsub {^\\} $name {} name
        regsub {\$.*$} $name {} name
        set inside [expr {$name eq $register}]
    }
    if {$inside && [regsub {\.D\([^)]*\)} $line {.D()} line]} {
        incr patched
        set inside 0
    }
    if {[string match {*);} $line]} {
        set inside 0
    }
    lappend result $line
}

if {$patched != 1} {
    puts stderr "register $register: $patched D pins found in $in_file, expected exactly one"
    exit 1
}

set out [open $out_file w]
puts -nonewline $out [join $result "\n"]
close $out
puts "$register: D pin left open in $out_file"
