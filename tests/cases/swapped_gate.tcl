# A placed netlist with one AND2 turned into an OR2, which the equivalence job must refuse.
# Usage: tclsh swapped_gate.tcl IN OUT
lassign $argv source target
set file [open $source r]
set text [read $file]
close $file
if {![regsub {AND2x2_ASAP7_75t_([LR]) } $text {OR2x2_ASAP7_75t_\1 } text]} {
    error "no AND2x2 in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
