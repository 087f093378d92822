# Placement guides for the partition, set for global placement and taken off after it.
#
# The first global route of the partition failed because about 1,800 nets crossed every north-south
# cut of the die where the feedthroughs alone need about 930 (runs/partition_route.rst): the slot
# allocator spread over the whole die, and the fill buffer and the read path sat away from the
# banks that they write and read. The guides hold each part next to what it serves:
#   west      slot allocator, directory, order queue and fill register, where the lanes enter, and
#             the check bank's writes and reads beside the directory column
#   channel_a writes of banks 0 and 1 and the read path of words 0 to 3, in their channel and the
#             south band under them, over the pool pins of those words
#   channel_b the same for banks 2 and 3 and words 4 to 7
# Flip-flops and macro pins name the parts; the unnamed logic joins the part whose registers or
# macro inputs it feeds, found by walking back from them through the logic.

proc guide_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|ASYNC)} [$master getName]]
}

# The inputs of an instance, as iterms
proc guide_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} { continue }
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# Claim an instance and the unclaimed logic in front of its inputs for a part
proc guide_claim {part inst} {
    global guide_part
    if {[info exists guide_part($inst)]} { return }
    set guide_part($inst) $part
    set queue [guide_inputs $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} { continue }
            set cell [$driver getInst]
            if {[info exists guide_part($cell)] || [guide_sequential $cell]} { continue }
            set guide_part($cell) $part
            lappend queue {*}[guide_inputs $cell]
        }
    }
}

proc guide_box {x0 y0 x1 y1} {
    return [list [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1]]
}
proc dbu_of {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc um_of {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc guide_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "guides: no macro $name" }
    set box [$inst getBBox]
    return [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
}

proc place_guides_set {} {
    global guide_part
    array unset guide_part
    set block [ord::get_db_block]
    set halo $::env(MACRO_HALO)
    set die [$block getDieArea]
    set width [um_of [$die xMax]]
    set height [um_of [$die yMax]]

    lassign [guide_macro {u_banks.g_data\[0\].u_bank.g_wide.u_macro}] b0x0 b0y0 b0x1 b0y1
    lassign [guide_macro {u_banks.g_data\[1\].u_bank.g_wide.u_macro}] b1x0 - b1x1 -
    lassign [guide_macro {u_banks.g_data\[2\].u_bank.g_wide.u_macro}] b2x0 - b2x1 -
    lassign [guide_macro {u_banks.g_data\[3\].u_bank.g_wide.u_macro}] b3x0 - b3x1 -
    set south [expr {$b0y0 - $halo}]
    set top [expr {$b0y1 + $halo}]

    # Parts by the words and banks that their registers hold: bank k keeps data bits 128k to
    # 128k+127, that is words 2k and 2k+1
    set parts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set part ""
        if {[regexp {^u_read\.(raw|out|spare)_data_q\\?\[([0-9]+)\\?\]} $name -> - bit]} {
            set part [expr {$bit < 256 ? "channel_a" : "channel_b"}]
        } elseif {[regexp {^u_read\.raw_(syndrome|parity)_q\\?\[([0-9]+)\\?\]} $name -> - word]} {
            set part [expr {$word < 4 ? "channel_a" : "channel_b"}]
        } elseif {[regexp {^u_banks\.buffer_data_q\\?\[([0-9]+)\\?\]} $name -> bit]} {
            set part [expr {$bit < 256 ? "channel_a" : "channel_b"}]
        } elseif {[regexp {^u_banks\.buffer_check_q\\?\[} $name]} {
            set part west
        } elseif {[regexp {^u_banks\.g_data\\?\[([0-9])\\?\]\.} $name -> bank]} {
            set part [expr {$bank < 2 ? "channel_a" : "channel_b"}]
        } elseif {[regexp {^u_banks\.u_check\.} $name]} {
            set part west
        } elseif {[regexp {^u_(slots|lookup|order|fill)\.} $name]} {
            set part west
        }
        if {$part eq "" || ![guide_sequential $inst]} { continue }
        lappend parts [list $part $inst]
    }
    # Read and write parts first, so that the logic between a control register and a bank's
    # address goes with the bank
    foreach order {channel_a channel_b west} {
        foreach entry $parts {
            lassign $entry part inst
            if {$part ne $order} { continue }
            guide_claim $part $inst
        }
    }

    # Regions: each channel with the south band under its banks, the west region to the first bank
    # over the directory row
    set boxes(channel_a) [list \
        [guide_box [expr {$b0x1 + $halo}] $south [expr {$b1x0 - $halo}] $top] \
        [guide_box $b0x0 0 $b1x1 $south]]
    set boxes(channel_b) [list \
        [guide_box [expr {$b2x1 + $halo}] $south [expr {$b3x0 - $halo}] $top] \
        [guide_box $b2x0 0 $width $south]]
    set boxes(west) [list [guide_box 0 0 [expr {$b0x0 - $halo}] $height]]

    set made {channel_a channel_b west}
    if {[info exists ::env(PLACE_GUIDE_PARTS)]} { set made $::env(PLACE_GUIDE_PARTS) }
    foreach part $made {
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
            if {$guide_part($inst) ne $part || [[$inst getMaster] isBlock]} { continue }
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [um_of [$master getWidth]] * [um_of [$master getHeight]]}]
        }
        puts [format "guides: %-9s %6d cells %8.1f um2 in %8.1f um2 (%.0f%%)" \
            $part $count $area $free [expr {100.0 * $area / $free}]]
    }
}

proc place_guides_clear {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        if {[string match guide_* [$region getName]]} {
            foreach group [$region getGroups] {
                foreach inst [$group getInsts] { $group removeInst $inst }
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
        }
    }
}
