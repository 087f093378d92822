# Chain definitions whose chain CHAIN claims one flop more than the layout holds
# Usage: tclsh tests/cases/longer_chain.tcl IN OUT CHAIN

lassign $argv source target chain
set in [open $source r]
set out [open $target w]
set changed 0
foreach line [split [string trimright [read $in] \n] \n] {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} {
        set fields [split $line " "]
        lset fields 4 [expr {[lindex $fields 4] + 1}]
        lset fields 6 [expr {[lindex $fields 6] + 1}]
        lset fields 7 [expr {1 - [lindex $fields 7]}]
        set line [join $fields " "]
        incr changed
    }
    puts $out $line
}
close $in
close $out
if {$changed != 1} {
    puts stderr "no chain $chain in $source"
    exit 1
}
