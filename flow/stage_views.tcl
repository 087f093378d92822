# Placed partition views

# The SDC leaves out its drivers for timing views.
set timing_views 1
source flow/setup.tcl
estimate_parasitics -placement

# Timing model, abstract at SS
set corner $::env(CORNER)
write_timing_model -library_name esp_stage_$corner $::env(RESULTS)/esp_stage_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/esp_stage.lef
    source flow/abstract_clip.tcl
    clip_obstructions $::env(RESULTS)/esp_stage.lef
}
