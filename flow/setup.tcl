# Layout session set-up

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Session threads
set_thread_count $::env(THREADS)

# Physical and timing views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
}
# Both corners for hold repair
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

# Netlist or last database
if {$::env(START) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(START)
}

# Mode constraints
read_sdc $::env(SDC)

# Clock wires take M5's values, because the kit's clock figure is far above M5's resistance.
source $::env(RC_FILE)
set_wire_rc -clock -layer M5

# Cells kept out
set_dont_use $::env(DONT_USE)

# Layout tool hook
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

# Save with supplies connected
proc save_stage {name} {
    global_connect
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
}

# Unit conversions
proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# Instances by master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} { return [dbu [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [dbu [[$inst getMaster] getHeight]] }

# Cell and macro areas
proc write_cell_area {path} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set file [open $path w]
    puts $file "cell_area $cells"
    puts $file "macro_area $macros"
    close $file
}

# Once the wires are known, each output budget moves by the gap between the reference pin's late and
# early arrival at the slow corner, so that repair aims at sign-off's figure. Sign-off's timer takes
# the late arrival for both edges of a port budget, while this timer captures an output budget on
# the early one, which read every feedthrough of the partition about 30 ps worse (run R1).
proc align_output_budgets {} {
    if {![info exists ::output_budgets] || [lsearch $::outside -reference_pin] < 0} { return }
    set pin [lindex $::outside [lsearch $::outside -reference_pin]+1]
    set clock [lindex $::outside [lsearch $::outside -clock]+1]
    set corner [expr {[info exists ::env(HOLD_CORNER)] ? "slow" : ""}]
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable report [list report_arrival {*}$scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
        error "align_output_budgets: no arrival of $clock at [get_full_name $pin]"
    }
    set gap [expr {$late - $early}]
    dict for {port value} $::output_budgets {
        set_output_delay {*}$::outside -max [expr {$value - $gap}] [get_ports $port]
    }
    puts [format "output budgets: %d moved by %.1f ps, the gap at %s" \
        [dict size $::output_budgets] $gap [get_full_name $pin]]
}

# Port bits in index order
proc port_bits {name} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name || [string match "${name}\\\[*\\\]" $term_name]} {
            lappend found $term_name
        }
    }
    return [lsort -dictionary $found]
}
