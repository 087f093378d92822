# Final partition views per corner

set ::clock_tree_built 1
# The SDC leaves out its drivers for timing views.
set timing_views 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Timing model, abstract at SS
set corner $::env(CORNER)
write_timing_model -library_name esp_stage_final_$corner $::env(RESULTS)/esp_stage_final_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/esp_stage_final.lef
    source flow/abstract_clip.tcl
    clip_obstructions $::env(RESULTS)/esp_stage_final.lef
    write_cell_area $::env(RESULTS)/esp_stage_final.area
}
