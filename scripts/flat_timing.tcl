# Flat timing of esp_top

# Verdict helpers
set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}
proc pass {text} {
    puts "PASS  $text"
}
proc judge {ok text} {
    if {$ok} { pass $text } else { miss $text }
}
proc give_up {text} {
    miss $text
    puts [format "flat %-8s %-6s not timed" $::mode $::corner]
    exit 1
}

# Mode, corner and settings
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
foreach name {FLAT_TOP_NETLIST FLAT_STAGE_NETLIST FLAT_TOP_SPEF FLAT_STAGE_SPEF FLAT_CORNER FLAT_SDC MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
if {$mode eq "?"} { set mode [file rootname [file tail $::env(FLAT_SDC)]] }
if {$corner ni {SS FF} || ![info exists ::env(LIBS_$corner)]} { give_up "no cells for corner $corner" }

# Report output of one command as text. OpenSTA's with_output_to_variable would swallow its errors.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Inputs checked before reading
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set stage_spef [string map [list CORNER $corner] $::env(FLAT_STAGE_SPEF)]
set libs [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)]
foreach path [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_STAGE_NETLIST) $top_spef $stage_spef $::env(FLAT_SDC) $libs] {
    if {![file readable $path]} { give_up "no file $path" }
}

# Each SPEF names its level
proc spef_design {path} {
    set file [open $path r]
    set design ""
    for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
    }
    close $file
    return $design
}
foreach {path level} [list $top_spef esp_top $stage_spef esp_stage] {
    set design [spef_design $path]
    if {$design ne $level} { give_up "$path is parasitics of '$design', not $level" }
}

# Liberty of this corner
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} { give_up "cannot read $lib: $message" }
}

# Both netlists, linked flat with the partition's module under each u_stageN. Only physical cells
# (taps, fill, decap) may stay without a timing model.
foreach netlist [list $::env(FLAT_STAGE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} { give_up "cannot read $netlist: $message" }
}
if {[catch {captured {link_design esp_top}} link_log] || ![sta::network_is_linked]} {
    give_up "esp_top does not link: $link_log"
}
set unknown {}
foreach {- module} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module] && $module ni $unknown} { lappend unknown $module }
}
judge [expr {[llength $unknown] == 0}] "every cell has a timing model [lrange $unknown 0 5]"

# Partition copies
set stages [lsort [lmap cell [get_cells -quiet -filter "ref_name == esp_stage" *] { get_full_name $cell }]]
judge [expr {$stages eq {u_stage0 u_stage1 u_stage2 u_stage3}}] "partitions $stages linked flat"
if {![llength $stages]} { give_up "no esp_stage instance in esp_top" }

# Parasitics of the top, then the partition's once under each copy. A net that crosses a partition
# pin is joined at that pin into one network.
set before [captured {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $before -> drivers]} { give_up "no driver count: $before" }
if {[catch {captured {read_spef $top_spef}} spef_log]} { give_up "cannot read $top_spef: $spef_log" }
foreach stage $stages {
    if {[catch {captured {read_spef -path $stage $stage_spef}} text]} { give_up "cannot read $stage_spef under $stage: $text" }
    append spef_log $text
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
judge [expr {$spef_warnings == 0}] "both SPEF files read without warnings ($spef_warnings)"
foreach warning [lrange [regexp -all -inline -line {^Warning.*$} $spef_log] 0 4] { puts "      $warning" }

# Annotated share over the drivers that have a load. Outputs left open (adder carries) and unused
# ports have no wire to extract.
proc has_load {pin} {
    set found 0
    set pins [$pin connected_pin_iterator]
    while {!$found && [$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ![$other is_hierarchical]} { set found 1 }
    }
    $pins finish
    return $found
}
set after [captured {report_parasitic_annotation -report_unannotated}]
set section none
set missing {}
set partial {}
set open 0
foreach line [split $after \n] {
    if {[string match "Found * unannotated drivers*" $line]} { set section missing; continue }
    if {[string match "Found * partially unannotated drivers*" $line]} { set section partial; continue }
    set name [string trim $line]
    if {$name eq "" || $section eq "none"} continue
    if {$section eq "partial"} { lappend partial $name; continue }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { lappend missing $name; continue }
    if {[has_load $pin]} { lappend missing $name } else { incr open }
}
set counted [expr {$drivers - $open}]
set annotated [expr {$counted - [llength $missing] - [llength $partial]}]
set share [expr {$counted ? 100.0 * $annotated / $counted : 0.0}]
judge [expr {$counted > 0 && $annotated == $counted}] [format \
    "parasitics on %d of %d loaded drivers (%.2f%%), %d partial, %d open outputs left out" \
    $annotated $counted $share [llength $partial] $open]
foreach name [lrange [concat $missing $partial] 0 9] { puts "      not annotated: $name" }

# Mode constraints, propagated clocks
set ::clock_tree_built 1
if {[catch {captured {read_sdc $::env(FLAT_SDC)}} sdc_log]} { give_up "cannot read $::env(FLAT_SDC): $sdc_log" }
set_propagated_clock [all_clocks]

# An exception on a partition pin that held on the partition's timing view may match nothing flat.
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
judge [expr {[llength $sdc_warnings] == 0}] "constraints read without warnings ([llength $sdc_warnings])"
foreach warning [lrange $sdc_warnings 0 4] { puts "      $warning" }

# The memories' typical views must carry the 10% derate where cells carry 5%. write_sdc gives the
# derates that were set, by object, which OpenSTA does not report otherwise.
close [file tempfile written flat_derates.sdc]
write_sdc -no_timestamp $written
set file [open $written r]
set derates {}
foreach line [split [read $file] \n] {
    if {![string match "set_timing_derate *" $line]} continue
    set words [regexp -all -inline {\S+} [lindex [split $line \[] 0]]
    if {"-net_delay" in $words || "-cell_check" in $words} continue
    set value [lindex $words end]
    set side [expr {"-early" in $words ? "early" : "late"}]
    set object global
    if {[regexp {\[get_(lib_cells|cells) \{?([^\]\}]*)\}?\]} $line -> kind names]} {
        set object [lmap name $names { expr {$kind eq "lib_cells" ? [lindex [split $name /] end] : $name} }]
    }
    foreach name $object {
        foreach edge {rise fall} {
            foreach role {clock data} {
                if {("-rise" in $words || "-fall" in $words) && "-$edge" ni $words} continue
                if {("-clock" in $words || "-data" in $words) && "-$role" ni $words} continue
                dict set derates $name $side $edge $role $value
            }
        }
    }
}
close $file
file delete $written

# Derate of one memory
proc derate_of {instance cell side edge role} {
    foreach key [list $instance $cell global] {
        if {[dict exists $::derates $key $side $edge $role]} { return [dict get $::derates $key $side $edge $role] }
    }
    return 1.0
}
set memories [get_cells -hier -quiet -filter "is_memory == 1" *]
set underrated {}
foreach memory $memories {
    set instance [get_full_name $memory]
    set cell [get_property $memory ref_name]
    foreach edge {rise fall} {
        foreach role {clock data} {
            if {[derate_of $instance $cell late $edge $role] < 1.10 - 1e-6
                || [derate_of $instance $cell early $edge $role] > 0.90 + 1e-6} {
                if {$cell ni $underrated} { lappend underrated $cell }
            }
        }
    }
}
judge [expr {[llength $memories] > 0 && [llength $underrated] == 0}] \
    "[llength $memories] memories timed with a 10% derate [expr {[llength $underrated] ? "except $underrated" : ""}]"

# Setup and hold
proc ps {seconds} { return [sta::time_sta_ui $seconds] }
set figures {}
foreach {kind side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    lappend figures [format "%10.1f %11.1f %6d" $worst $tns $failing]
    judge [expr {$worst >= 0.0}] [format "%s at %s in %s: worst %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $kind $corner $mode $worst $tns $failing]
}

# Five worst paths each
foreach {kind side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    puts "worst $kind paths at $corner in $mode"
    set rank 0
    foreach end [lrange $ends 0 4] {
        incr rank
        puts [format "  %d %9.1f ps  %s -> %s" $rank [ps [$end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Result line
puts [format "flat %-8s %-6s %s %s %8.2f%%  %s" $mode $corner {*}$figures $share [expr {$misses ? "MISS" : "PASS"}]]
puts "$misses miss(es)"
exit [expr {min($misses, 100)}]
