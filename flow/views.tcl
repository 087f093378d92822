# Timing views of a level, one corner a session, and its abstract at SS
# VIEW_NAME: the library's name and its files' stem. VIEW_SPEF: the extracted wires of a finished
# level; left empty, the wires are estimated from placement. VIEW_AREA: 1 to write the cell area.

set finished [expr {$::env(VIEW_SPEF) ne ""}]
if {$finished} {
    set ::clock_tree_built 1
}
# The SDC leaves out its drivers for timing views.
set timing_views 1
source flow/setup.tcl
if {$finished} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNER)
set name $::env(VIEW_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS)/${name}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$name.lef
    source flow/abstract_clip.tcl
    clip_obstructions $::env(RESULTS)/$name.lef
    if {$::env(VIEW_AREA)} {
        write_cell_area $::env(RESULTS)/$name.area
    }
}
