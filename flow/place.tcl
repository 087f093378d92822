# Placement of either level

source flow/setup.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Port buffers
buffer_ports

# Guides hold only for global placement, so that the buffers that repair and the clock tree add
# later are free to go where they are needed.
if {[env_list PLACE_GUIDES] ne ""} {
    source $::env(PLACE_GUIDES)
    place_guides_set
}

# Sinks of large gated clocks are let go for global placement and joined again after it. Such a net
# pulls all its sinks toward the gate, which at the top piled each lane's pool registers up tens of
# um from their pins.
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

# Optional routability mode
set routability {}
if {[env_list PLACE_ROUTABILITY] ne ""} {
    foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    set routability [list -routability_driven]
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# Sinks and guides back
foreach entry $held_sinks {
    lassign $entry iterm net
    $iterm connect $net
}
if {[env_list PLACE_GUIDES] ne ""} {
    place_guides_clear
}

# Design repair, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# A second design repair puts back the port buffers that timing repair took out. It comes last,
# because another round of timing repair would upsize them past the port load limits again.
repair_design
detailed_placement

# Stage reports
estimate_parasitics -placement
set reports $::env(RESULTS)/4_place
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports.ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
report_design_area > $reports.area.txt

# Worst paths by group
group_path -name reg2reg -from [all_registers] -to [all_registers]
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports.paths.txt

save_stage 4_place
write_verilog $::env(RESULTS)/4_place.v
check_placement -verbose
