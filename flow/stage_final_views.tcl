# Views of the partition with its clock tree, one corner a session, for the top's tree and timing

set ::clock_tree_built 1
set timing_views 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNER)
write_timing_model -library_name esp_stage_final_$corner $::env(RESULTS)/esp_stage_final_$corner.lib
