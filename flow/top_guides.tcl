# Top placement guides

source flow/regions.tcl

# Each tied input of the last partition gets a tie of its own, so that the tie can sit at that
# partition's east end rather than in the west region, 650 um away.
proc split_stage3_ties {} {
    set block [ord::get_db_block]
    set split 0
    foreach tie [$block getInsts] {
        if {![string match TIE* [[$tie getMaster] getName]]} continue
        foreach output [$tie getITerms] {
            if {[$output getSigType] ne "SIGNAL" || ![$output isOutputSignal]} continue
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {$load eq $output || [[$load getInst] getName] ne "u_stage3"} continue
                regsub -all {[^A-Za-z0-9]} [[$load getMTerm] getName] _ suffix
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
}

# Pin x seen by a register
proc lane_pin_x {inst stage} {
    set nets {}
    foreach name {D QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    for {set hop 0} {$hop < 3} {incr hop} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $stage} { return [[$iterm getBBox] xCenter] }
            }
            foreach term [$net getBTerms] { return [[$term getBBox] xCenter] }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return {}
}

# Lane registers with pin x
proc lane_registers {lane} {
    set stage [[ord::get_db_block] findInst u_stage$lane]
    set found {}
    foreach inst [region_members "^u_pool${lane}\\."] {
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set x [lane_pin_x $inst $stage]
        if {$x ne {}} { lappend found [list $x $inst] }
    }
    return [lsort -integer -index 0 $found]
}

# Least-squares nondecreasing fit
proc monotone_fit {values} {
    set blocks {}
    foreach value $values {
        lappend blocks [list $value 1]
        while {[llength $blocks] > 1} {
            lassign [lindex $blocks end-1] sum0 count0
            lassign [lindex $blocks end] sum1 count1
            if {$sum0 / $count0 <= $sum1 / $count1} break
            set blocks [lreplace $blocks end-1 end [list [expr {$sum0 + $sum1}] [expr {$count0 + $count1}]]]
        }
    }
    set fit {}
    foreach block $blocks {
        lassign $block sum count
        lappend fit {*}[lrepeat $count [expr {$sum / $count}]]
    }
    return $fit
}

# A lane's registers stand in columns in the band's top rows right under the partition, and
# consecutive pins share a column, so each wire drops nearly straight from its pin. Global placement
# spread the same registers over eight rows of an 8 um band, and left the request and retire
# registers at the lane's west end, 70 um from their pins.
proc place_lane_registers {lane rows} {
    set block [ord::get_db_block]
    lassign [region_outline u_stage$lane] x0 y0 x1 y1
    set lo [dbu_of $x0]
    set hi [dbu_of $x1]
    set ceiling [dbu_of [expr {$y0 - $::env(MACRO_HALO)}]]

    # Band rows, nearest first
    set heights {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $ceiling || [$box xMax] < $hi || [$box xMin] > $lo} continue
        set row_of([$box yMin]) $row
        lappend heights [$box yMin]
    }
    set heights [lrange [lsort -integer -decreasing -unique $heights] 0 $rows-1]
    if {[llength $heights] < $rows} { error "lane $lane: band has [llength $heights] rows for $rows register rows" }
    set site [[$row_of([lindex $heights 0]) getSite] getWidth]
    set origin [lindex [$row_of([lindex $heights 0]) getOrigin] 0]

    # Taps and end caps there
    set bottom [lindex $heights end]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $bottom || [$box yMin] > [lindex $heights 0]} continue
        if {[$box xMax] < $lo || [$box xMin] > $hi} continue
        lappend blocked [list [$box xMin] [$box xMax]]
    }
    set blocked [lsort -integer -index 0 $blocked]

    # Lane registers and width
    set registers [lane_registers $lane]
    set width 0
    foreach entry $registers {
        set width [expr {max($width, [[[lindex $entry 1] getMaster] getWidth])}]
    }

    # Columns aimed at their pins
    set columns {}
    set targets {}
    for {set first 0} {$first < [llength $registers]} {incr first $rows} {
        set members [lrange $registers $first [expr {$first + $rows - 1}]]
        set sum 0
        foreach entry $members { incr sum [lindex $entry 0] }
        lappend columns $members
        lappend targets [expr {double($sum) / [llength $members] - $width / 2.0}]
    }

    # Column pitch. The gap is up to four sites where the lane has room, after a flop's width for
    # each tap that a column must step over.
    set count [llength $columns]
    set room [expr {$hi - $lo - $width * ($count + [llength $blocked])}]
    set gap [expr {min(4, max(0, int(floor($room / double($count) / $site))))}]
    set pitch [expr {$width + $gap * $site}]

    # Columns in order, least squares
    set shifted {}
    for {set j 0} {$j < $count} {incr j} { lappend shifted [expr {[lindex $targets $j] - $j * $pitch}] }
    set last [expr {$hi - $width - ($count - 1) * $pitch}]

    # Site grid, past taps
    set next $lo
    set j 0
    foreach members $columns value [monotone_fit $shifted] {
        set x [expr {min(max($value, $lo), $last) + $j * $pitch}]
        set x [expr {max($x, $next)}]
        set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
        foreach span $blocked {
            lassign $span b0 b1
            if {$x < $b1 && $x + $width > $b0} {
                set x [expr {$origin + int(ceil(($b1 - $origin) / double($site))) * $site}]
            }
        }
        if {$x + $width > $hi} { error "lane $lane: pool registers run past the partition's east edge" }
        foreach entry $members y $heights {
            if {$entry eq ""} continue
            set inst [lindex $entry 1]
            $inst setOrient [$row_of($y) getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend ::lane_placed $inst
        }
        set next [expr {$x + $pitch}]
        incr j
    }
    puts [format "lanes: lane %d, %d registers in %d columns of %d rows, pitch %.3f um" \
        $lane [llength $registers] $count $rows [um_of $pitch]]
}

# Without guides the fabric logic spread from the west region into the band under the partitions,
# and the lane registers were pushed tens of um east of their pins.
proc place_guides_set {} {
    set block [ord::get_db_block]
    split_stage3_ties

    # Pool registers fixed first
    set ::lane_placed {}
    if {[info exists ::env(LANE_REGISTER_ROWS)]} {
        for {set lane 0} {$lane < 4} {incr lane} {
            place_lane_registers $lane $::env(LANE_REGISTER_ROWS)
        }
    }

    # Region boxes
    set die [$block getDieArea]
    set height [um_of [$die yMax]]
    set boxes(west) {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lassign [region_outline u_stage$lane] x0 y0 x1 y1
        set boxes(lane$lane) [list [region_box $x0 0 $x1 $y0]]
        if {$boxes(west) eq {}} {
            set boxes(west) [list [region_box 0 0 [expr {$x0 - $::env(MACRO_HALO)}] $height]]
        }
    }
    set boxes(east) [list [region_box [expr {$x1 + $::env(MACRO_HALO)}] 0 [um_of [$die xMax]] $height]]

    # Lane registers and logic
    foreach lane {0 1 2 3} {
        foreach inst [region_members "^u_pool${lane}\\."] { region_claim lane$lane $inst }
    }

    # The logic in front of each partition's pool inputs joins its lane too. Left to the west region,
    # the inverter before a partition's retire input stood 500 um from its register and pin.
    foreach lane {0 1 2 3} {
        foreach iterm [[$block findInst u_stage$lane] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![string match pool_* [[$iterm getMTerm] getName]]} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { region_claim lane$lane [$driver getInst] }
            }
        }
    }

    # Output port logic
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
        set part [expr {[regexp {^pool([0-3])_} [$term getName] -> lane] ? "lane$lane" : "west"}]
        foreach iterm [[$term getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![region_sequential $inst]} { region_claim $part $inst }
        }
    }

    # Other top registers
    foreach inst [region_members .] {
        if {[[$inst getMaster] getName] ne "esp_stage"} { region_claim west $inst }
    }

    # The last partition's own ties stand in a column east of it, each beside its pin. Only wires
    # from the east reach those pins, because M7, the one layer over the partition, runs north to
    # south.
    foreach inst [$block getInsts] {
        if {[string match stage3_tie_* [$inst getName]]} { region_claim east $inst }
    }

    # Everything else west
    foreach inst [$block getInsts] {
        if {[region_claimed $inst] || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[string match TAP* [[$inst getMaster] getName]]} continue
        region_claim west $inst
    }

    # Create the regions
    foreach part {lane0 lane1 lane2 lane3 west east} {
        region_create $part $boxes($part)
    }
}

# Guides off, registers free
proc place_guides_clear {} {
    region_clear
    foreach inst $::lane_placed { $inst setPlacementStatus PLACED }
}
