# Clock insertion and skew

# Required settings
foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER MAX_INSERTION MAX_SKEW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)

# Layout, views and constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
if {![info exists ::env(LIBS_$corner)]} {
    puts "FAIL: no cells for corner $corner"
    exit 1
}
set block_libs {}
if {[info exists ::env(BLOCK_LIBS_$corner)]} { set block_libs $::env(BLOCK_LIBS_$corner) }
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $block_libs] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# CORNER in CHECK_SPEF stands for the corner. Without a SPEF the wires are estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    if {![file exists $spef]} {
        puts "FAIL: no parasitics $spef"
        exit 1
    }
    read_spef $spef
} else {
    source $::env(RC_FILE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Rising-edge arrival in ps
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Clock pins of all sinks
set sinks {}
set blocks {}
set pins [all_registers -clock_pins]
foreach inst [get_cells *] {
    if {[get_property $inst is_macro]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend pins $pin }
        }
    }
}
foreach pin $pins {
    set times [arrival $pin]
    if {$times eq {}} continue
    set inst [$pin instance]
    if {[get_property $inst ref_name] eq "esp_stage"} {
        dict set blocks [get_full_name $inst] $times
    } else {
        dict set sinks [get_full_name $pin] $times
    }
}
if {![dict size $sinks]} {
    puts "FAIL: no clock sinks of clk found"
    exit 1
}

# A partition's sinks count at its clock pin's arrival plus their own least and greatest latency from
# BLOCK_SINKS, so that the limits hold flat from the clock port.
if {[dict size $blocks]} {
    if {![info exists ::env(BLOCK_SINKS)]} {
        puts "FAIL: partitions present but BLOCK_SINKS not given"
        exit 1
    }
    set file [open $::env(BLOCK_SINKS) r]
    set spread [dict create {*}[read $file]]
    close $file
    if {![dict exists $spread $corner]} {
        puts "FAIL: $::env(BLOCK_SINKS) has no figures for corner $corner"
        exit 1
    }
    lassign [dict get $spread $corner] inner_least inner_most inner_late
    dict for {block times} $blocks {
        lassign $times early late
        set middle [expr {($early + $late) / 2.0}]
        dict set sinks "$block (earliest inside)" [list [expr {$middle + $inner_least}] [expr {$middle + $inner_least}]]
        dict set sinks "$block (latest inside)" [list [expr {$middle + $inner_most}] [expr {$late + $inner_late}]]
    }
}

# Insertion is the late arrival. Skew is taken midway between early and late, as sign-off takes the
# mean arrival, so that the derates' spread on one pin does not count as skew.
set least {}
set most {}
set latest {}
dict for {name times} $sinks {
    lassign $times early late
    set middle [expr {($early + $late) / 2.0}]
    if {$least eq {} || $middle < [lindex $least 1]} { set least [list $name $middle] }
    if {$most eq {} || $middle > [lindex $most 1]} { set most [list $name $middle] }
    if {$latest eq {} || $late > [lindex $latest 1]} { set latest [list $name $late] }
}
set insertion [lindex $latest 1]
set skew [expr {[lindex $most 1] - [lindex $least 1]}]
puts [format "corner %s: %d sinks, earliest %.1f ps at %s" $corner [dict size $sinks] [lindex $least 1] [lindex $least 0]]
puts [format "corner %s: latest %.1f ps at %s" $corner [lindex $most 1] [lindex $most 0]]
puts [format "corner %s: insertion %.1f ps at %s (limit %s), skew %.1f ps (limit %s)" \
    $corner $insertion [lindex $latest 0] $::env(MAX_INSERTION) $skew $::env(MAX_SKEW)]

# Spread by kind
foreach {kind pattern} {flops */CLK macros */clk macros */rclk macros */wclk} {
    set values {}
    dict for {name times} $sinks {
        if {[string match $pattern $name]} { lappend values [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] }
    }
    if {[llength $values]} {
        set values [lsort -real $values]
        puts [format "corner %s: %s %s %.1f to %.1f ps" $corner $kind [lindex [split $pattern /] end] \
            [lindex $values 0] [lindex $values end]]
    }
}

# Spread for the top
if {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne ""} {
    set file [open $::env(CHECK_OUT) a]
    puts $file [format "%s {%.3f %.3f %.3f}" $corner [lindex $least 1] [lindex $most 1] $insertion]
    close $file
}

# Judge the limits
set failed 0
if {$insertion > $::env(MAX_INSERTION)} {
    puts "FAIL: insertion $insertion ps over $::env(MAX_INSERTION) ps at $corner"
    set failed 1
}
if {$skew > $::env(MAX_SKEW)} {
    puts "FAIL: skew $skew ps over $::env(MAX_SKEW) ps at $corner"
    set failed 1
}
if {$failed} { exit 1 }
puts "PASS: corner $corner"
