# One mode's constraints of a finished level, in a single file for hand-off
# Usage: tclsh scripts/handoff_sdc.tcl PINS MODE.sdc OUT.sdc

proc fail {text} {
    puts stderr "handoff_sdc: $text"
    exit 1
}

if {$argc != 3} {
    fail "usage: handoff_sdc.tcl PINS MODE.sdc OUT.sdc"
}
lassign $argv pins_path mode_path out_path

# Reference pins by clock, from flow/handoff_pins.tcl
set pins {}
set means {}
set file [open $pins_path r]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {lassign $line clock pin arrivals}] || $pin eq "" || [llength $arrivals] != 4} {
        fail "unreadable line in $pins_path: $line"
    }
    dict set pins $clock $pin
    dict set means $clock $arrivals
}
close $file
if {![dict size $pins]} {
    fail "$pins_path names no reference pin"
}

# The shared file is read in place of its source line. The sign-off installation's arrival procs
# go, and each budget names the pin that they chose on the final layout.
proc expand {path} {
    global pins means dropped
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path r]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> name]} {
            if {[string match */sdc.tcl $name]} {
                incr dropped
                continue
            }
            lappend lines "# From $name"
            lappend lines {*}[expand $name]
            continue
        }
        while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line -> clock]} {
            if {![dict exists $pins $clock]} {
                fail "no reference pin for $clock in $path"
            }
            set pin [dict get $pins $clock]
            # Brackets in the flat names are literal, not a pattern
            set pattern [string map {[ \\[ ] \\]} $pin]
            lassign [dict get $means $clock] slow_name slow fast_name fast
            lappend lines "# $clock budgets count from $pin, the register nearest the mean arrival"
            lappend lines "# ($slow ps at SS, $fast ps at FF on the final layout)"
            set line [regsub {\[at_mean_arrival\s+\w+\]} $line "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"]
        }
        lappend lines $line
    }
    return $lines
}

set dropped 0
set lines [expand $mode_path]
if {$dropped != 1} {
    fail "$mode_path reads the sign-off installation's procs $dropped times, where one was expected"
}
foreach line $lines {
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
        fail "left in the hand-off constraints: $line"
    }
}

set file [open $out_path w]
puts $file "# [file rootname [file tail $mode_path]] for hand-off, written by scripts/handoff_sdc.tcl"
puts $file [join $lines \n]
close $file
