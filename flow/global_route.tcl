# Global route of either level

# Session on the built tree
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# The lower layers keep a share back, because the pin layers under the macros' edges are the
# busiest.
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Route and report
set reports $::env(RESULTS)/7_global_route
# No repair here. On the partition one round of it moved enough cells to bring back 1,183
# overflowing gcell edges where the placement had none, so the last fixes wait for the routed wires.
global_route -congestion_report_file $reports.congestion.rpt

# Timing on global routes
estimate_parasitics -global_routing
align_output_budgets
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports.paths.txt
report_design_area > $reports.area.txt

save_stage 7_global_route
write_verilog $::env(RESULTS)/7_global_route.v
