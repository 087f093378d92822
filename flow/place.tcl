# Placement for either level: port buffers, timing-driven global placement, repair, legal rows

source flow/setup.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

buffer_ports
# The partition's parts are held in their regions for global placement only, so that the buffers
# that repair and the clock tree add later are free to go where they are needed
if {[env_list PLACE_GUIDES] ne ""} {
    source $::env(PLACE_GUIDES)
    place_guides_set
}
# A gated clock with hundreds of sinks pulls them all toward its gate in global placement, which
# at the top piled each lane's pool registers up beside their gate, tens of um from their pins. The
# sinks of such nets are let go for global placement and joined again after it.
set held_sinks {}
if {[env_list PLACE_FREE_GATED_CLOCKS] ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        set gated 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$gated || [llength [$net getITerms]] < $::env(PLACE_FREE_GATED_CLOCKS)} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend held_sinks [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "placement: [llength $held_sinks] sinks of gated clocks let go for global placement"
}
# Where the wires, not the cells, fill the die, global placement spreads the cells by the router's
# estimate of demand, with the lower layers' shares held back as global route holds them
set routability {}
if {[env_list PLACE_ROUTABILITY] ne ""} {
    foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    set routability [list -routability_driven]
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)
foreach entry $held_sinks {
    lassign $entry iterm net
    $iterm connect $net
}
if {[env_list PLACE_GUIDES] ne ""} {
    place_guides_clear
}

# Slew, load and fan-out first, then setup against ideal clocks
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Timing repair may take out port buffers; the limits on port loads bring them back. A second round
# of timing repair upsizes them past those limits again, so the limits have the last word here.
repair_design
detailed_placement

estimate_parasitics -placement
set reports $::env(RESULTS)/4_place
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports.ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
report_design_area > $reports.area.txt

# Worst path of each kind, for the RTL's owners
group_path -name reg2reg -from [all_registers] -to [all_registers]
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports.paths.txt

save_stage 4_place
write_verilog $::env(RESULTS)/4_place.v
check_placement -verbose
