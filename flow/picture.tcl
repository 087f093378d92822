# Picture of one level

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Views and DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide supply nets
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
