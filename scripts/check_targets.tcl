# Floorplan and scan targets

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Level and verdicts
set level $::env(CHECK_LEVEL)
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

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Die and core area
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# Outline in um
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Routing layers and pins
set top_layer $::env(TOP_LAYER)
set setting [lindex [split $::env(ROUTING_LAYERS) -] end]
judge [expr {$setting eq $top_layer}] "routing layers $::env(ROUTING_LAYERS) end on $top_layer"
set level_of [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9]
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[dict get $level_of $layer] > [dict get $level_of $top_layer]} { lappend high [$term getName] }
        }
    }
}
judge [expr {[llength $high] == 0}] "no signal pin above $top_layer ([llength $high] found)"

# Macro placement and orientation
set bad {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < [um [$core xMin]] || $y0 < [um [$core yMin]] || $x1 > [um [$core xMax]] || $y1 > [um [$core yMax]]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    set allowed [expr {[[$inst getMaster] getName] eq "esp_stage" ? {R0} : {R0 MY}}]
    if {[$inst getOrient] ni $allowed} {
        lappend bad "[$inst getName] in [$inst getOrient]"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        lassign [box_of $a] ax0 ay0 ax1 ay1
        lassign [box_of $b] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend bad "[$a getName] overlaps [$b getName]"
        }
    }
}
judge [expr {[llength $bad] == 0}] "[llength $macros] macros legal and in R0 or MY [lrange $bad 0 5]"

# Keep-outs around macros
set halo $::env(MACRO_HALO)
set crowded 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set x0 [expr {$x0 - $halo + 0.001}]; set y0 [expr {$y0 - $halo + 0.001}]
    set x1 [expr {$x1 + $halo - 0.001}]; set y1 [expr {$y1 + $halo - 0.001}]
    foreach cell $cells {
        lassign [box_of $cell] cx0 cy0 cx1 cy1
        if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} { incr crowded }
    }
}
judge [expr {$crowded == 0}] "no cell within $halo um of a macro ($crowded found)"

# Pins by edge
proc edge_of {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$x < 0.1} { return [list west $y $layer] }
    if {$x > $::die_width - 0.1} { return [list east $y $layer] }
    if {$y < 0.1} { return [list south $x $layer] }
    if {$y > $::die_height - 0.1} { return [list north $x $layer] }
    return [list inside $x $layer]
}

# Ports by pattern
proc ports_like {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend found $term; break }
        }
    }
    return $found
}

# Pins on one edge
proc side_check {patterns edge} {
    set wrong {}
    set terms [ports_like $patterns]
    foreach term $terms {
        if {[lindex [edge_of $term] 0] ne $edge} { lappend wrong [$term getName] }
    }
    judge [expr {[llength $terms] > 0 && [llength $wrong] == 0}] \
        "[llength $terms] pins on the $edge edge [lrange $wrong 0 3]"
}

# Utilization within a point of the target on a finished level. A placed level still lacks the
# tree and the hold buffers, a few points, so UTIL_BELOW widens the window under the target there.
set below [expr {[info exists ::env(UTIL_BELOW)] ? $::env(UTIL_BELOW) : 1.0}]

# Partition targets
if {$level eq "esp_stage"} {
    set util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set target $::env(CORE_UTILIZATION)
    judge [expr {$util <= $target + 1.0 && $util >= $target - $below}] \
        [format "utilization %.1f%% against %s%% (cells %.0f um2 over %.0f um2 free)" \
            $util $target $cell_area [expr {$core_area - $macro_area}]]

    # Macro-free north corridor
    set corridor $::env(CORRIDOR)
    set intruders {}
    foreach inst $macros {
        if {[lindex [box_of $inst] 3] > $die_height - $corridor} { lappend intruders [$inst getName] }
    }
    judge [expr {[llength $intruders] == 0}] "no macro in the $corridor um corridor [lrange $intruders 0 3]"

    # Pin sides
    side_check {fill_in_* idx_in_* pf_out_* bist_in_run bist_in_step bist_in_elem* bist_out_done* bist_out_pass*
                stat_out_* scan_in* scan_ret_out* rst_n stage_id* scan_en test_mode} west
    side_check {fill_out_* idx_out_* pf_in_* bist_out_run bist_out_step bist_out_elem* bist_in_done* bist_in_pass*
                stat_in_* scan_out* scan_ret_in*} east
    side_check {pool_* clk} south

    # Pin partners aligned
    set pairs {fill_in_ fill_out_ idx_in_ idx_out_ pf_out_ pf_in_ bist_in_run bist_out_run bist_in_step bist_out_step
               bist_in_elem bist_out_elem bist_out_done bist_in_done bist_out_pass bist_in_pass stat_out_ stat_in_
               scan_in scan_out scan_ret_out scan_ret_in}
    set apart {}
    set matched 0
    foreach {west east} $pairs {
        foreach term [ports_like [list $west*]] {
            set partner [$block findBTerm [string map [list $west $east] [$term getName]]]
            if {$partner eq "NULL"} continue
            if {[$term getIoType] eq [$partner getIoType]} continue
            lassign [edge_of $term] - y0 layer0
            lassign [edge_of $partner] - y1 layer1
            incr matched
            if {abs($y0 - $y1) > 0.001 || $layer0 ne $layer1} { lappend apart [$term getName] }
        }
    }
    judge [expr {$matched > 0 && [llength $apart] == 0}] \
        "$matched west pins at their east partner's height and layer [lrange $apart 0 3]"
} else {
    # Flat utilization
    set file [open $::env(BLOCK_AREA) r]
    set stage_area [dict create {*}[read $file]]
    close $file
    set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst $macros { expr {[[$inst getMaster] getName] eq "esp_stage" ? $inst : [continue]} }]]
    set stage_macros [expr {[llength $stages] * [dict get $stage_area macro_area]}]
    set stage_cells [expr {[llength $stages] * [dict get $stage_area cell_area]}]
    set stage_boxes 0.0
    foreach stage $stages {
        lassign [box_of $stage] x0 y0 x1 y1
        set stage_boxes [expr {$stage_boxes + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set memories [expr {$macro_area - $stage_boxes + $stage_macros}]
    set util [expr {100.0 * ($cell_area + $stage_cells) / ($core_area - $memories)}]
    set own [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set target $::env(CORE_UTILIZATION)
    judge [expr {$util <= $target + 1.0 && $util >= $target - $below}] \
        [format "utilization %.1f%% over the die against %s%%; the top's own density %.1f%%" $util $target $own]

    # Partition row and channels
    judge [expr {[llength $stages] == 4}] "[llength $stages] partitions"
    set previous {}
    set gaps {}
    foreach stage $stages {
        lassign [box_of $stage] x0 y0 x1 y1
        if {$previous ne ""} {
            lassign $previous px0 py0 px1 py1
            lappend gaps [format %.3f [expr {$x0 - $px1}]]
            if {abs($y0 - $py0) > 0.001} { miss "[$stage getName] is not in the row" }
        }
        set previous [list $x0 $y0 $x1 $y1]
    }
    set narrow 1
    foreach gap $gaps { if {$gap < 2.0 || $gap > 4.0} { set narrow 0 } }
    judge $narrow "channels of $gaps um between partitions, 2 to 4 um wanted"
    set west [lindex [box_of [lindex $stages 0]] 0]
    judge [expr {$west >= 40.0}] [format "west region %.3f um wide, 40 um at least" $west]
    set band [lindex [box_of [lindex $stages 0]] 1]
    judge [expr {$band >= 2.5}] [format "south band %.3f um under the partitions" $band]

    # Pin sides
    side_check {s_axis_* tck tms tdi tdo trst_n clk rst_n scan_in* scan_out* scan_en test_mode} west
    side_check {m_axi_*} north

    # Fabric pin spacing
    set spread 1
    set by_layer {}
    foreach term [ports_like {m_axi_*}] {
        lassign [edge_of $term] - x layer
        if {$x > $west} { set spread 0 }
        dict lappend by_layer $layer $x
    }
    dict for {layer places} $by_layer {
        set pitch [expr {2 * [um [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
        set places [lsort -real $places]
        foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
            if {$b - $a < $pitch - 0.001} { set spread 0 }
        }
    }
    judge $spread "fabric pins above the west region on every other track of [dict keys $by_layer]"

    # Lane pins under partitions
    set lane 0
    foreach stage $stages {
        lassign [box_of $stage] x0 y0 x1 y1
        set away {}
        foreach term [ports_like [list pool${lane}_*]] {
            lassign [edge_of $term] edge x
            if {$edge ne "south" || $x < $x0 || $x > $x1} { lappend away [$term getName] }
        }
        judge [expr {[llength $away] == 0}] "lane $lane pins under [$stage getName] [lrange $away 0 3]"
        incr lane
    }
}

# Chains are followed once stitched, from scan_in[k] or at the top from the first partition's return
# lane, through SI pins and lockup latches. A flop's output also feeds its logic, so the next element
# is searched for through buffers and inverters only.
proc next_element {net seen depth} {
    if {$net eq "NULL" || $depth > 12} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} { return [list $inst $pin] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal]} continue
            set found [next_element [$out getNet] $seen [expr {$depth + 1}]]
            if {$found ne {}} { return $found }
        }
    }
    return {}
}

# Flops along one chain
proc chain_length {start limit} {
    set length 0
    set net [$start getNet]
    set seen {}
    while {$length <= $limit} {
        set found [next_element $net $seen 0]
        if {$found eq {}} break
        lassign $found inst pin
        dict set seen [$inst getName] 1
        if {$pin eq "SI"} { incr length }
        set net "NULL"
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { set net [$out getNet] }
        }
    }
    return $length
}

# Chain lengths and balance
set scan_flops 0
foreach cell $cells {
    if {[$cell findITerm SI] ne "NULL"} { incr scan_flops }
}

# Top segments start at u_stage0
set lengths {}
set first_stage [$block findInst u_stage0]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {$level eq "esp_top"} {
        set start [expr {$first_stage eq "NULL" ? "NULL" : [$first_stage findITerm "scan_ret_out\[$chain\]"]}]
    } else {
        set start [$block findBTerm "scan_in\[$chain\]"]
    }
    if {$start eq "NULL"} {
        miss "no start of chain $chain"
        continue
    }
    lappend lengths [chain_length $start $scan_flops]
}
set total [tcl::mathop::+ 0 {*}$lengths]
if {$total == 0} {
    puts "NOTE  $scan_flops scan flops, chains not stitched yet: count and balance not judged"
} else {
    set mean [expr {double($total) / [llength $lengths]}]
    set even 1
    foreach length $lengths { if {$length == 0 || abs($length - $mean) > 0.05 * $mean} { set even 0 } }
    judge $even "chains of $lengths flops, each within 5% of their mean"
}

# Exit with verdict
puts "$misses miss(es)"
exit [expr {min($misses, 100)}]
