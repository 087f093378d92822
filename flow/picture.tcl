# A picture of one level from its DEF, for the README and for reading a floorplan

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply straps would hide them
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
