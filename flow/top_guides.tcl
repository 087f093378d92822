# Placement guides for the top, set for global placement and taken off after it. Without them the
# fabric logic spread from the west region into the band under the partitions, and each lane's pool
# registers were pushed tens of um east of their pins there (runs/partition_route.rst). Each lane's
# registers and the logic that feeds them go to the band under their own partition, and everything
# else of the top to the west region.

source flow/stage_guides.tcl

proc place_guides_set {} {
    global guide_part
    array unset guide_part
    set block [ord::get_db_block]

    # The last partition's tied inputs get ties of their own, so that those can stand beside it
    set split 0
    foreach tie [$block getInsts] {
        if {![string match TIE* [[$tie getMaster] getName]]} continue
        foreach output [$tie getITerms] {
            if {[$output getSigType] ne "SIGNAL" || ![$output isOutputSignal]} continue
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {$load eq $output || [[$load getInst] getName] ne "u_stage3"} continue
                set name [[$load getMTerm] getName]
                regsub -all {[^A-Za-z0-9]} $name _ suffix
                set own [odb::dbInst_create $block [$tie getMaster] stage3_tie_$suffix]
                set own_net [odb::dbNet_create $block stage3_tied_$suffix]
                [$own findITerm [[$output getMTerm] getName]] connect $own_net
                $load disconnect
                $load connect $own_net
                incr split
            }
        }
    }
    puts "guides: $split tied inputs of u_stage3 given their own ties"
    set die [$block getDieArea]
    set height [um_of [$die yMax]]

    set west ""
    for {set lane 0} {$lane < 4} {incr lane} {
        lassign [guide_macro u_stage$lane] x0 y0 x1 y1
        set boxes(lane$lane) [list [guide_box $x0 0 $x1 $y0]]
        if {$west eq ""} { set west $x0 }
    }
    set boxes(west) [list [guide_box 0 0 [expr {$west - $::env(MACRO_HALO)}] $height]]
    set boxes(east) [list [guide_box [expr {$x1 + $::env(MACRO_HALO)}] 0 [um_of [$die xMax]] $height]]

    set parts {}
    foreach inst [$block getInsts] {
        if {![guide_sequential $inst] || [[$inst getMaster] getName] eq "esp_stage"} continue
        if {[regexp {^u_pool([0-3])\.} [$inst getName] -> lane]} {
            lappend parts [list lane$lane $inst]
        } else {
            lappend parts [list west $inst]
        }
    }
    # Port buffers and the logic in front of outputs go with their lane or the west region
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
        set part [expr {[regexp {^pool([0-3])_} [$term getName] -> lane] ? "lane$lane" : "west"}]
        foreach iterm [[$term getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![guide_sequential $inst]} { lappend parts [list $part $inst] }
        }
    }
    foreach order {lane0 lane1 lane2 lane3 west} {
        foreach entry $parts {
            lassign $entry part inst
            if {$part eq $order} { guide_claim $part $inst }
        }
    }

    # The last partition's east inputs have no lane to feed them, and take their ties from the strip
    # east of it: from the west region those wires could not cross the row
    foreach inst [$block getInsts] {
        if {[info exists guide_part($inst)] || ![string match TIE* [[$inst getMaster] getName]]} continue
        set east 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm && [[$load getInst] getName] ne "u_stage3"} { set east 0 }
            }
        }
        if {$east} { set guide_part($inst) east }
    }

    # Whatever is left and free to move joins the west region
    foreach inst [$block getInsts] {
        if {[info exists guide_part($inst)] || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[string match TAP* [[$inst getMaster] getName]]} continue
        set guide_part($inst) west
    }

    foreach part {lane0 lane1 lane2 lane3 west east} {
        set region [odb::dbRegion_create $block guide_$part]
        $region setRegionType EXCLUSIVE
        set free 0.0
        foreach box $boxes($part) {
            odb::dbBox_create $region {*}$box
            lassign $box x0 y0 x1 y1
            set free [expr {$free + [um_of [expr {$x1 - $x0}]] * [um_of [expr {$y1 - $y0}]]}]
        }
        set group [odb::dbGroup_create $region guide_$part]
        set count 0
        set area 0.0
        foreach inst [array names guide_part] {
            if {$guide_part($inst) ne $part || [[$inst getMaster] isBlock]} continue
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [um_of [$master getWidth]] * [um_of [$master getHeight]]}]
        }
        puts [format "guides: %-6s %6d cells %8.1f um2 in %8.1f um2 (%.0f%%)" \
            $part $count $area $free [expr {100.0 * $area / $free}]]
    }
}
