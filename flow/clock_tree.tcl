# Clock tree and repair

source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Branch root below clock gates
proc branch_root {net} {
    while 1 {
        set above $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set above [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$above eq $net || $above eq "NULL"} { return [$net getName] }
        set net $above
    }
}

# SRAM clock pins come off the net before the tree is built. Left on it, the tree builder puts them
# on a macro tree of their own that arrives well before the flops, and hold repair then runs out of
# buffers.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in [env_list BLOCK_NAMES]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} continue
        lappend sram_pins [list $iterm [branch_root [$iterm getNet]]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins held off the tree"

# Build the tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# Each SRAM pin gets a buffer of its own beside it, fed from the net two stages above the nearest
# flops, so that it is clocked about one buffer early. That covers the SRAMs' hold at every corner
# with few hold buffers, and the buffer keeps the pin's wire off the flops' branch.
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
        }
    }
    return $net
}

# Leaf buffers that drive flops
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$out eq "NULL" || $in eq "NULL"} continue
    set flops 0
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        set box [$inst getBBox]
        lappend leaves [list [dbu [$box xCenter]] [dbu [$box yCenter]] $in [branch_root $in]]
    }
}
if {[llength $sram_pins] && ![llength $leaves]} {
    error "no leaf buffers of the tree for the SRAM clocks"
}
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0

# Only leaves of the SRAM's own clock qualify, because a leaf of a gated branch would stop the SRAM
# clock with its gate.
foreach entry $sram_pins {
    lassign $entry iterm source
    set box [$iterm getBBox]
    set x [dbu [$box xCenter]]
    set y [dbu [$box yCenter]]
    set best {}
    foreach leaf $leaves {
        if {[lindex $leaf 3] ne $source} continue
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $leaf 2]]
        }
    }
    if {$best eq {}} { error "no leaf of clock $source for [[$iterm getInst] getName]" }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [driver_input [lindex $best 1]]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_wire_rc -clock -layer M5

# Setup and hold repair
estimate_parasitics -placement
align_output_budgets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Stage reports
estimate_parasitics -placement
set reports $::env(RESULTS)/6_clock_tree
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_clock_skew > $reports.skew.txt
report_clock_latency >> $reports.skew.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.txt
report_design_area > $reports.area.txt

save_stage 6_clock_tree
write_verilog $::env(RESULTS)/6_clock_tree.v
