# Checks on the placed partition for CI, one mode's constraints a session. The session is run so
# that a constraint matching nothing stops it; the rest is judged here.

source flow/setup.tcl
set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# Every endpoint constrained, one clock to each, no loops
set report $::env(RESULTS)/ci_[file rootname [file tail $::env(SDC)]]
# Tool messages in the report are judged by the session's own strict mode, not here
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report.setup.txt
set file [open $report.setup.txt r]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match {\[*} $line]} continue
    fail "check_setup: $line"
    break
}
close $file

# Macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] is outside the core"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            fail "macros [$a getName] and [$b getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Every supply pin on its net, and each net's shapes joined
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$open > 0} {
    fail "$open supply pins not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

puts "$failures failure(s)"
exit [expr {min($failures, 100)}]
