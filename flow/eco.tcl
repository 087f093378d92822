# ECO on extracted wires

# Session on the built tree
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# One extraction for both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
align_output_budgets

# Timing before the ECO
set reports $::env(RESULTS)/9_eco
report_worst_slack -max > $reports.before.txt
report_tns >> $reports.before.txt
report_worst_slack -min >> $reports.before.txt
report_tns -min >> $reports.before.txt

# Pins of every net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
set before [net_pins]

# Incremental repair
remove_fillers
global_route -start_incremental
# Loads are repaired with scan_en and test_mode free. Under the mode's case analysis their trees are
# constants and their slews go unseen, but sign-off holds them to the limit all the same (an INVx1
# drove 22 fF of the scan enable tree at 335 ps).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# A port that buffer_ports leaves out, and whose buffer timing repair takes away again, gets its
# buffer here. At the top this is rst_n, which reaches only asynchronous pins and their gates.
foreach name [env_list ECO_BUFFER_PORTS] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName]
        puts "eco: buffer put on port $name"
    }
}
detailed_placement
check_placement

# Reroute changed nets only
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name]} {
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        if {[lsort $entry] eq [dict get $before $name]} continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted changed nets taken up"
global_route -end_incremental

# Route and fill
set layers [split $::env(ROUTING_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $reports.drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
save_stage 9_eco
write_verilog $::env(RESULTS)/9_eco.v

