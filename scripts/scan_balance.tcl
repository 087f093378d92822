# Every chain of a level within BALANCE_PCT of that level's mean length (in flops)
# Usage: tclsh scripts/scan_balance.tcl CHAINS EXPECTED_CHAINS BALANCE_PCT

if {$argc != 3} {
    puts "FAIL: usage: scan_balance.tcl CHAINS EXPECTED_CHAINS BALANCE_PCT"
    exit 1
}
lassign $argv path expected limit
if {![file readable $path]} {
    puts "FAIL: no chain definitions $path"
    exit 1
}

# Chain lengths
set file [open $path r]
set lengths {}
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] in {cell return}} continue
    if {[lindex $line 0] ne "chain" || [llength $line] != 8 || ![string is integer -strict [lindex $line 4]]} {
        puts "FAIL: bad line in $path: $line"
        exit 1
    }
    dict set lengths [lindex $line 1] [lindex $line 4]
}
close $file

# Chain count and mean
if {[dict size $lengths] != $expected} {
    puts "FAIL: $path has [dict size $lengths] chains, $expected expected"
    exit 1
}
set mean [expr {double([tcl::mathop::+ {*}[dict values $lengths]]) / $expected}]
if {$mean <= 0} {
    puts "FAIL: chains in $path are empty"
    exit 1
}

# Each chain against the mean
set failed 0
dict for {chain length} $lengths {
    set off [expr {100.0 * ($length - $mean) / $mean}]
    set state [expr {abs($off) <= $limit ? "ok" : "MISS"}]
    puts [format "chain %s: %d flops, %+.2f%% of the mean %.1f %s" $chain $length $off $mean $state]
    if {$state eq "MISS"} { set failed 1 }
}
if {$failed} {
    puts "FAIL: a chain is more than $limit% off the mean"
    exit 1
}
puts "PASS: every chain within $limit% of the mean"
