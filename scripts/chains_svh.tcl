# Chain definitions as SystemVerilog for the shift testbench
# Usage: tclsh scripts/chains_svh.tcl CHAINS OUT.svh

proc fail {text} {
    puts stderr "FAIL: $text"
    exit 1
}

# Check the arguments
if {$argc != 2} { fail "usage: chains_svh.tcl CHAINS OUT.svh" }
lassign $argv path out
if {![file readable $path]} { fail "no chain definitions $path" }

# Read the chain definitions
set file [open $path r]
set chains {}
set returns {}
set cells {}
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        chain {
            if {[llength $line] != 8} { fail "bad line in $path: $line" }
            dict set chains [lindex $line 1] [lrange $line 4 end]
        }
        return {
            if {[llength $line] != 6} { fail "bad line in $path: $line" }
            dict set returns [lindex $line 1] [lindex $line 5]
        }
        cell {
            if {[llength $line] != 6 || [lindex $line 3] ni {flop lockup}} { fail "bad line in $path: $line" }
            lappend cells [lrange $line 1 end]
        }
        default { fail "bad line in $path: $line" }
    }
}
close $file
if {[dict size $chains] != 8} { fail "$path has [dict size $chains] chains, 8 expected" }
if {[llength $cells] == 0} { fail "$path lists no cells" }

# Chain constants
set lengths {}
set inverted {}
set return_inverted {}
for {set k 0} {$k < 8} {incr k} {
    if {![dict exists $chains $k]} { fail "$path has no chain $k" }
    lassign [dict get $chains $k] length latches inversions parity
    lappend lengths $length
    lappend inverted $parity
    lappend return_inverted [expr {[dict exists $returns $k] ? [dict get $returns $k] : 0}]
}

# Escaped path below dut
proc tap {name kind} {
    set path dut
    foreach part [split $name /] {
        append path ".\\$part "
    }
    return "$path.[expr {$kind eq "flop" ? "QN" : "Q"}]"
}

# Cell tables and taps
set chain_of {}
set position_of {}
set parity_of {}
set latch_of {}
set taps {}
set index 0
foreach cell $cells {
    lassign $cell chain position kind parity name
    lappend chain_of $chain
    lappend position_of $position
    lappend parity_of $parity
    lappend latch_of [expr {$kind eq "lockup"}]
    lappend taps "  assign cell_out\[$index\] = [tap $name $kind];"
    incr index
}

# Array items, 32 a line
proc items {values} {
    set lines {}
    for {set start 0} {$start < [llength $values]} {incr start 32} {
        lappend lines "    [join [lrange $values $start [expr {$start + 31}]] {, }]"
    }
    return [join $lines ",\n"]
}

# Write the header
set file [open $out w]
puts $file "// Written by scripts/chains_svh.tcl from $path"
puts $file "localparam int LENGTH \[8\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTED \[8\] = '{[join $inverted {, }]};"
puts $file "localparam bit RETURN_INVERTED \[8\] = '{[join $return_inverted {, }]};"
puts $file "localparam int CELLS = $index;"
puts $file "localparam int CELL_CHAIN \[CELLS\] = '{\n[items $chain_of]};"
puts $file "localparam int CELL_POSITION \[CELLS\] = '{\n[items $position_of]};"
puts $file "localparam bit CELL_PARITY \[CELLS\] = '{\n[items $parity_of]};"
puts $file "localparam bit CELL_LATCH \[CELLS\] = '{\n[items $latch_of]};"
puts $file "wire cell_out \[CELLS\];"
puts $file [join $taps \n]
close $file
