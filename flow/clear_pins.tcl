# Edge pins off the straps

# A pin under a strap of its own layer moves along the edge to the nearest free track, because the
# router has no way into it.
proc clear_pins_of_straps {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set gap [ord::microns_to_dbu 0.1]

    # Strap shapes by layer
    array set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                lappend straps([[$box getTechLayer] getName]) \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Pins and taken places
    set pins {}
    array set taken {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend pins [list $term $layer $rect]
                set taken($layer,[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]) 1
            }
        }
    }

    # Move covered pins
    set moved 0
    foreach entry $pins {
        lassign $entry term layer rect
        if {![info exists straps($layer)]} continue
        if {![clear_of $rect $straps($layer) $gap]} {
            set routing [$tech findLayer $layer]
            set pitch [$routing getPitch]
            lassign $rect x0 y0 x1 y1
            set along [expr {[$routing getDirection] eq "HORIZONTAL" ? "y" : "x"}]
            set found 0
            for {set step 1} {$step < 200 && !$found} {incr step} {
                foreach sign {1 -1} {
                    set shift [expr {$sign * $step * $pitch}]
                    if {$along eq "y"} {
                        set trial [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
                    } else {
                        set trial [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
                    }
                    lassign $trial tx0 ty0 tx1 ty1
                    if {$tx0 < [$die xMin] || $ty0 < [$die yMin] || $tx1 > [$die xMax] || $ty1 > [$die yMax]} continue
                    set key $layer,[expr {($tx0 + $tx1) / 2}],[expr {($ty0 + $ty1) / 2}]
                    if {[info exists taken($key)]} continue
                    if {![clear_of $trial $straps($layer) $gap]} continue
                    unset taken($layer,[expr {($x0 + $x1) / 2}],[expr {($y0 + $y1) / 2}])
                    set taken($key) 1
                    place_pin -pin_name [$term getName] -layer $layer \
                        -location [list [ord::dbu_to_microns [expr {($tx0 + $tx1) / 2}]] \
                                        [ord::dbu_to_microns [expr {($ty0 + $ty1) / 2}]]] \
                        -pin_size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] \
                                        [ord::dbu_to_microns [expr {$y1 - $y0}]]]
                    set found 1
                    incr moved
                    break
                }
            }
            if {!$found} { error "no free track for pin [$term getName] on $layer" }
        }
    }
    puts "pins: $moved edge pins moved off the straps"
}

# Rectangle clear of boxes
proc clear_of {rect boxes gap} {
    lassign $rect x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $gap && $x1 > $bx0 - $gap && $y0 < $by1 + $gap && $y1 > $by0 - $gap} {
            return 0
        }
    }
    return 1
}
