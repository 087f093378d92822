# Placement regions for guides

# Unit conversions
proc dbu_of {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc um_of {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Region box from um
proc region_box {x0 y0 x1 y1} {
    return [list [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1]]
}

# Instance outline in um
proc region_outline {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "regions: no instance $name" }
    set box [$inst getBBox]
    return [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
}

# Ends of a logic walk
proc region_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|ASYNC)} [$master getName]]
}

# Sequential instances by name
proc region_members {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [region_sequential $inst]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Signal inputs of an instance
proc region_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# Claim an instance for a part, with the unclaimed logic in front of its inputs. The first claim
# wins, so the caller claims its parts in order of precedence.
proc region_claim {part inst} {
    global region_part
    if {[info exists region_part($inst)]} { return }
    set region_part($inst) $part
    set queue [region_inputs $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[info exists region_part($cell)] || [region_sequential $cell]} continue
            set region_part($cell) $part
            lappend queue {*}[region_inputs $cell]
        }
    }
}

# Whether already claimed
proc region_claimed {inst} {
    global region_part
    return [info exists region_part($inst)]
}

# Exclusive region per part
proc region_create {part boxes} {
    global region_part
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block guide_$part]
    if {$region eq "NULL"} { error "regions: guide_$part exists already" }
    $region setRegionType EXCLUSIVE
    set free 0.0
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        lassign $box x0 y0 x1 y1
        set free [expr {$free + [um_of [expr {$x1 - $x0}]] * [um_of [expr {$y1 - $y0}]]}]
    }
    set group [odb::dbGroup_create $region guide_$part]
    set count 0
    set area 0.0
    foreach inst [array names region_part] {
        if {$region_part($inst) ne $part || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [um_of [$master getWidth]] * [um_of [$master getHeight]]}]
    }
    puts [format "guides: %-9s %6d cells %8.1f um2 in %8.1f um2 (%.0f%%)" \
        $part $count $area $free [expr {100.0 * $area / $free}]]
}

# Remove regions and claims
proc region_clear {} {
    global region_part
    array unset region_part
    foreach region [[ord::get_db_block] getRegions] {
        if {![string match guide_* [$region getName]]} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
