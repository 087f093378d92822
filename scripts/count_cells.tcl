# Cell counts of a netlist or placed level
# Usage: tclsh count_cells.tcl LABEL FILE [LABEL FILE ...]

# Masters in DEF or netlist
proc masters_of {path} {
    set file [open $path r]
    set masters {}
    if {[string match *.def $path]} {
        set inside 0
        while {[gets $file line] >= 0} {
            if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
            if {[string match "END COMPONENTS*" $line]} break
            if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { lappend masters $master }
        }
    } else {
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> master]} {
                if {$master ni {module input output inout wire assign}} { lappend masters $master }
            }
        }
    }
    close $file
    return $masters
}

# Counts by kind and flavour
foreach {label path} $argv {
    set counts [dict create cells 0 registers 0 clock_gates 0 macros 0 blocks 0 taps 0 fill 0 L 0 R 0 SL 0]
    foreach master [masters_of $path] {
        if {[string match TAPCELL* $master]} { dict incr counts taps; continue }
        if {[regexp {^(FILLER|DECAP)} $master]} { dict incr counts fill; continue }
        if {[string match fake* $master]} { dict incr counts macros; continue }
        if {$master eq "esp_stage"} { dict incr counts blocks; continue }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
        dict incr counts cells
        dict incr counts $flavour
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { dict incr counts registers }
        if {[string match ICG* $master]} { dict incr counts clock_gates }
    }
    set cells [dict get $counts cells]
    set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    puts [format "%-28s cells %6d  registers %5d  clock gates %3d  macros %2d  partitions %d  taps %5d  LVT %6d  RVT %6d  SLVT %6d (%.1f%%)" \
        $label $cells [dict get $counts registers] [dict get $counts clock_gates] [dict get $counts macros] \
        [dict get $counts blocks] [dict get $counts taps] [dict get $counts L] [dict get $counts R] \
        [dict get $counts SL] $share]
}
