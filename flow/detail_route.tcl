# Detailed route and fill

# Session on the built tree
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Global route runs again, because the last stage's route guides are not kept in the database.
global_route
set layers [split $::env(ROUTING_LAYERS) -]
set reports $::env(RESULTS)/8_route
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $reports.drc.rpt

# Antennas and fill
check_antennas -report_file $reports.antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement

save_stage 8_route
write_verilog $::env(RESULTS)/8_route.v
