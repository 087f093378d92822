# Reference pins of the port budgets in a finished level

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

# The constraints place each budget at the register clock pin nearest the mean arrival. Chosen here
# with the extracted wires at both corners, the pin is written out so that the hand-off constraints
# name it and need nothing from the sign-off installation.
set file [open $::env(PINS_OUT) w]
foreach clock $::env(BUDGET_CLOCKS) {
    set budget [at_mean_arrival $clock]
    set at [lsearch $budget -reference_pin]
    if {$at < 0} {
        error "handoff_pins: no reference pin for $clock"
    }
    set pin [lindex $budget $at+1]
    set arrivals {}
    foreach corner {slow fast} {
        lappend arrivals $corner [format %.1f [mean_clock_arrival $clock $corner]]
    }
    puts $file [list $clock [get_full_name $pin] $arrivals]
}
close $file
