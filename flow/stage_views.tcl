# Views of the placed partition for the top: an abstract, a timing model of this session's corner,
# and the cell area that the top's utilization counts

set timing_views 1
source flow/setup.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name esp_stage_$corner $::env(RESULTS)/esp_stage_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/esp_stage.lef
    source flow/abstract_clip.tcl
    clip_obstructions $::env(RESULTS)/esp_stage.lef

    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set file [open $::env(RESULTS)/esp_stage.area w]
    puts $file "cell_area $cells"
    puts $file "macro_area $macros"
    close $file
}
