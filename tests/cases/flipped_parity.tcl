# Chain definitions with the parity of one flop in the middle of chain CHAIN inverted
# Usage: tclsh tests/cases/flipped_parity.tcl IN OUT CHAIN

lassign $argv source target chain
set in [open $source r]
set lines [split [string trimright [read $in] \n] \n]
close $in

set length 0
foreach line $lines {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} { set length [lindex $line 4] }
}
if {$length == 0} {
    puts stderr "no chain $chain in $source"
    exit 1
}

set middle [expr {$length / 2}]
set out [open $target w]
set changed 0
foreach line $lines {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "cell" && [lindex $fields 1] == $chain && [lindex $fields 2] == $middle \
            && [lindex $fields 3] eq "flop"} {
        lset fields 4 [expr {1 - [lindex $fields 4]}]
        set line [join $fields " "]
        incr changed
    }
    puts $out $line
}
close $out
if {$changed != 1} {
    puts stderr "no flop at position $middle of chain $chain in $source"
    exit 1
}
