# Views of the finished top for chip integration, one corner a session: a timing model read from the
# extracted wires and the partitions' own views of that corner, and at SS the abstract

set ::clock_tree_built 1
set timing_views 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner $::env(CORNER)
write_timing_model -library_name esp_top_$corner $::env(RESULTS)/esp_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/esp_top.lef
    source flow/abstract_clip.tcl
    clip_obstructions $::env(RESULTS)/esp_top.lef
}
