# SLVT share of a level

proc fail {text} {
    puts "MISS  $text"
    exit 1
}

# Settings and files
foreach name {VT_DEF VT_MAX_PCT TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach path [concat $::env(VT_DEF) $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $block_lefs] {
    if {![file readable $path]} { fail "no file $path" }
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $block_lefs] {
    read_lef $lef
}
read_def $::env(VT_DEF)
set block [ord::get_db_block]
set level [$block getName]

# Partition names from LEFs
set block_names {}
foreach lef $block_lefs {
    set file [open $lef r]
    foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $file]] { lappend block_names $name }
    close $file
}

# Standard cells by flavour. Fill, decap, taps and antenna diodes carry no logic and are left out,
# as they are from the cell count.
set counts [dict create cells 0 L 0 R 0 SL 0 other 0 physical 0]
set others {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $block_names} {
        dict lappend partitions [$master getName] [$inst getName]
        continue
    }
    if {![$master isCore]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        dict incr counts physical
        continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
        if {[llength $others] < 5} { lappend others [$master getName] }
    }
}

if {![dict get $counts cells]} { fail "no standard cells in $::env(VT_DEF)" }

# Count line with share
proc line {label counts} {
    set cells [dict get $counts cells]
    set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    puts [format "%-18s cells %7d  LVT %7d  RVT %7d  SLVT %7d  other %d  SLVT share %5.1f%%" $label $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other] $share]
    return $share
}

# Level's own share
set misses 0
set limit $::env(VT_MAX_PCT)
set share [line $level $counts]
puts "                   [dict get $counts physical] fill, decap, tap and antenna cells left out"
if {[dict get $counts other]} {
    puts "MISS  [dict get $counts other] cells of no known flavour: $others"
    incr misses
}

# Counts for the top
if {[info exists ::env(VT_COUNTS_OUT)] && $::env(VT_COUNTS_OUT) ne ""} {
    set file [open $::env(VT_COUNTS_OUT) w]
    puts $file [list $level $counts]
    close $file
}

# Flat, partitions per instance
set judged "$level"
if {[dict size $partitions]} {
    set known {}
    if {[info exists ::env(VT_BLOCK_COUNTS)]} {
        foreach path $::env(VT_BLOCK_COUNTS) {
            if {![file readable $path]} { fail "no file $path" }
            set file [open $path r]
            set known [dict merge $known [read $file]]
            close $file
        }
    }
    set flat $counts
    dict for {name instances} $partitions {
        if {![dict exists $known $name]} { fail "no cell counts of $name, which $level holds [llength $instances] times" }
        foreach key {cells L R SL other physical} {
            dict set flat $key [expr {[dict get $flat $key] + [llength $instances] * [dict get $known $name $key]}]
        }
        puts [format "%-18s %d instances" $name [llength $instances]]
    }
    set share [line "$level flat" $flat]
    set judged "$level flat"
}

# Share against the limit
if {$share > $limit} {
    puts [format "MISS  SLVT share %.1f%% of %s over %s%%" $share $judged $limit]
    incr misses
} else {
    puts [format "PASS  SLVT share %.1f%% of %s within %s%%" $share $judged $limit]
}
exit $misses
