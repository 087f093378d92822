# Session set-up for every layout stage: views, design, constraints and wire values

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set_thread_count $::env(THREADS)

# Views of the session's corner, memories and hardened blocks after the cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
}
# Stages from the clock tree on repair hold at the fast corner too, so they load both corners
if {[info exists ::env(HOLD_CORNER)]} {
    define_corners slow fast
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS) [env_list BLOCK_LIBS]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS) [env_list BLOCK_LIBS_FF]] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS) [env_list BLOCK_LIBS]] {
        read_liberty $lib
    }
}

# Design: the netlist for the first stage, the last stage's database after that
if {$::env(START) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(START)
}

read_sdc $::env(SDC)

# Wire values of the kit; clock wires run on M5, whose resistance is far below the kit's clock figure.
source $::env(RC_FILE)
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE)

if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

# Cells added after the grid (latches, tree, repair and fill) take their supplies here
proc save_stage {name} {
    global_connect
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}
