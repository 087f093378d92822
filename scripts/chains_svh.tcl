# Chain lengths and inversions of a chain table as SystemVerilog constants for the shift testbench
# Usage: tclsh scripts/chains_svh.tcl CHAINS_TABLE OUT.svh

lassign $argv path out
set file [open $path r]
set chains {}
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain" && [llength $line] == 6} {
        dict set chains [lindex $line 1] [lrange $line 2 end]
    }
}
close $file
if {[dict size $chains] != 8} {
    puts stderr "FAIL: $path has [dict size $chains] chains, 8 expected"
    exit 1
}

set lengths {}
set inverted {}
set returns {}
for {set k 0} {$k < 8} {incr k} {
    lassign [dict get $chains $k] flops latches inversions return_inversions
    lappend lengths $flops
    lappend inverted [expr {$inversions % 2}]
    lappend returns [expr {$return_inversions % 2}]
}
set file [open $out w]
puts $file "// Written by scripts/chains_svh.tcl from $path"
puts $file "localparam int LENGTH \[8\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTED \[8\] = '{[join $inverted {, }]};"
puts $file "localparam bit RETURN_INVERTED \[8\] = '{[join $returns {, }]};"
close $file
