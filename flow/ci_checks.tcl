# CI checks, placed partition

source flow/setup.tcl
set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# Endpoints, clocks and loops
set report $::env(RESULTS)/ci_[file rootname [file tail $::env(SDC)]]
# Bracketed tool messages are left to the strict session, which also stops on a constraint that
# matches nothing.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report.setup.txt
set file [open $report.setup.txt r]
set section ""
set unused_inputs 0
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match {\[*} $line]} continue
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        set section unconstrained
        continue
    }
    # An input that drives nothing is listed as an endpoint once its budget names a reference pin
    if {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
        set term [$block findBTerm $name]
        if {$term ne "NULL" && [$term getIoType] eq "INPUT" && [llength [[$term getNet] getITerms]] == 0} {
            incr unused_inputs
            continue
        }
    }
    fail "check_setup: $line"
    break
}
close $file
if {$unused_inputs} {
    puts "check_setup: $unused_inputs unused inputs listed as unconstrained endpoints, passed"
}

# Macro placement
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

# Supply connections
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

# Exit with verdict
puts "$failures failure(s)"
exit [expr {min($failures, 100)}]
