# A chain table whose chain CHAIN claims one flop more than the layout holds
# Usage: tclsh tests/cases/longer_chain.tcl IN OUT CHAIN

lassign $argv source target chain
set in [open $source r]
set out [open $target w]
foreach line [split [string trimright [read $in] \n] \n] {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} {
        lset line 2 [expr {[lindex $line 2] + 1}]
        lset line 4 [expr {[lindex $line 4] + 1}]
    }
    puts $out $line
}
close $in
close $out
