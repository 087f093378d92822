# Detailed route of either level, fill, and the router's own rule check

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# The guides of the last stage are not kept in the database, so the global route is made again
global_route
set layers [split $::env(ROUTING_LAYERS) -]
set reports $::env(RESULTS)/8_route
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $reports.drc.rpt

check_antennas -report_file $reports.antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement

save_stage 8_route
write_verilog $::env(RESULTS)/8_route.v
