# Partition floorplan

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Plain flops count as the scan flops that replace them later.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9])_(ASAP7.*)$} [$master getName] -> drive kit]} {
        set master [$db findMaster SDFH${drive}_$kit]
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Banks and directory ways
set banks [macros_of fakeram_256x128]
set check [lindex [macros_of fakeram_256x64] 0]
set ways [macros_of fakeregfile_128x64]
if {[llength $banks] != 4 || $check eq "" || [llength $ways] != 2} {
    error "expected four data banks, one check bank and two directory ways"
}

# Die height. Widths are multiples of 0.432 um, which suits both the sites and the M5 tracks.
set row 0.27
set step 0.432
set south $::env(SOUTH_BAND)
set corridor $::env(CORRIDOR)
set bank_height [height_of [lindex $banks 0]]
set bank_y [expr {ceil($south / $row) * $row}]
set height [expr {ceil(($bank_y + $bank_height + $corridor) / $row) * $row}]

# Width by area
set util [expr {$::env(CORE_UTILIZATION) / 100.0}]
set needed [expr {$cell_area * $::env(CELL_GROWTH) / $util + $macro_area}]
set width [expr {ceil($needed / $height / $step) * $step}]

# Least width of macro rows
set directory_row [expr {$::env(MACRO_HALO) + 2 * [width_of [lindex $ways 0]] + $::env(DIRECTORY_CHANNEL) \
    + [width_of $check] + $::env(DIRECTORY_POCKET)}]
set row_width [expr {2 * $::env(BANK_CHANNEL) + $::env(MACRO_GAP) + $::env(EAST_MARGIN)}]
foreach bank $banks { set row_width [expr {$row_width + [width_of $bank]}] }
set least [expr {ceil(($row_width + max($directory_row, $::env(WEST_REGION))) / $step) * $step}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.3f um wide by area, %.3f um at least" \
    $cell_area $macro_area $width $least]
set width [expr {max($width, $least)}]
puts [format "floorplan: die %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]

# Die and tracks
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site $::env(PLACE_SITE)
source $::env(TRACKS_FILE)

# Each macro is moved west until its pin edges (given from its left side) sit between M5 tracks and
# 0.15 um clear of every strap pair. A pin edge on a track leaves the router no clean way onto the
# pins, and a strap pair just inside the edge drops its vias onto the macro's M4 supply pins 37 nm
# from the signal pins (sign-off's DRC read M4.S.2 there at the top in run K).
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
set m5_band [expr {2 * $m5_width + $m5_spacing}]
proc between_tracks {x edges} {
    upvar #0 m5_band band m5_pitch pitch m5_offset offset
    while {1} {
        set clear 1
        foreach edge $edges {
            set into [expr {fmod($x + $edge - 0.012, 0.048) / 0.048}]
            if {$into < 0.25 || $into > 0.75} { set clear 0 }
            set past [expr {fmod($x + $edge - $offset + 0.15, $pitch)}]
            if {$past < $band + 0.3} { set clear 0 }
        }
        if {$clear} { return $x }
        set x [expr {$x - 0.004}]
    }
}

# Banks from the east edge westward, in two pairs whose pin edges face a channel. Pins are on the
# west side in R0, so MY turns them east.
set channel $::env(BANK_CHANNEL)
set gap $::env(MACRO_GAP)
lassign $banks bank0 bank1 bank2 bank3
set x [expr {$width - $::env(EAST_MARGIN) - [width_of $bank3]}]
set x [between_tracks $x 0]
place_macro -macro_name [$bank3 getName] -location [list $x $bank_y] -orientation R0
set x [expr {$x - $channel - [width_of $bank2]}]
set x [between_tracks $x [width_of $bank2]]
place_macro -macro_name [$bank2 getName] -location [list $x $bank_y] -orientation MY
set x [expr {$x - $gap - [width_of $bank1]}]
set x [between_tracks $x 0]
place_macro -macro_name [$bank1 getName] -location [list $x $bank_y] -orientation R0
set x [expr {$x - $channel - [width_of $bank0]}]
set x [between_tracks $x [width_of $bank0]]
place_macro -macro_name [$bank0 getName] -location [list $x $bank_y] -orientation MY

# West region edge
set west_region $x

# Directory row along the bottom of the west region. The two ways face each other, and the check
# bank stands back to back with the east way, its pins facing the logic beside bank 0. The lane pins
# on the west edge start above the row, at about 50 um.
lassign $ways way0 way1
set x [between_tracks $::env(MACRO_HALO) [width_of $way0]]
place_macro -macro_name [$way0 getName] -location [list $x $bank_y] -orientation MY
set x [expr {$x + [width_of $way0] + $::env(DIRECTORY_CHANNEL)}]
set x [between_tracks $x [list 0 [width_of $way1]]]
place_macro -macro_name [$way1 getName] -location [list $x $bank_y] -orientation R0
set start [expr {$x + [width_of $way1] + 0.05}]
set x $start
while {[between_tracks $x [width_of $check]] < $start} { set x [expr {$x + 0.048}] }
set x [between_tracks $x [width_of $check]]
place_macro -macro_name [$check getName] -location [list $x $bank_y] -orientation MY

if {$x + [width_of $check] + $::env(DIRECTORY_POCKET) > $west_region} {
    error "west region of $west_region um is too narrow for the directory row"
}
foreach inst [concat $banks [list $check] $ways] {
    $inst setPlacementStatus FIRM
}

# Edge pins. Each west pin and its east partner share a height, so that the top's wires cross the
# channels straight. A lane that leaves one place lower is shifted inside the partition.
# Bits of one lane
proc lane_bits {name width lane} {
    set found {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    return $found
}

# Pin pairs, north first
set rows {}
proc pair {west east} {
    upvar rows rows
    foreach w $west e $east { lappend rows [list $w $e] }
}
foreach field {valid id resp last data check} {
    pair [port_bits fill_in_$field] [port_bits fill_out_$field]
}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {field bits} {valid 1 row 32 set0 7 set1 7 clear 1} {
        set east {}
        if {$lane < 3} { set east [lane_bits idx_out_$field $bits $lane] }
        pair [lane_bits idx_in_$field $bits $lane] $east
    }
    set east {}
    if {$lane < 3} { set east [list "idx_out_credit\[$lane\]"] }
    pair [list "idx_in_credit\[$lane\]"] $east
}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {field bits} {valid 1 row 32 slot 7} {
        set east {}
        if {$lane < 3} { set east [lane_bits pf_in_$field $bits $lane] }
        pair [lane_bits pf_out_$field $bits $lane] $east
    }
    set east {}
    if {$lane < 3} { set east [list "pf_in_credit\[$lane\]"] }
    pair [list "pf_out_credit\[$lane\]"] $east
}
foreach field {run step elem} {
    pair [port_bits bist_in_$field] [port_bits bist_out_$field]
}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {west east bits} {bist_out_done bist_in_done 1 bist_out_pass bist_in_pass 7
                               stat_out_idle stat_in_idle 1 stat_out_drop_fill stat_in_drop_fill 8
                               stat_out_drop_retire stat_in_drop_retire 8} {
        set partner {}
        if {$lane < 3} { set partner [lane_bits $east $bits $lane] }
        pair [lane_bits $west $bits $lane] $partner
    }
}
pair [port_bits scan_in] [port_bits scan_out]
pair [port_bits scan_ret_out] [port_bits scan_ret_in]
foreach name {rst_n stage_id scan_en test_mode} {
    pair [port_bits $name] {}
}

# Slots on every other M4 and M6 track. An M6 slot under a grid strap is skipped, because the
# router has no way into a pin there.
lassign $::env(M6_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_band [expr {2 * $strap_width + $strap_spacing}]
proc under_strap {y} {
    upvar strap_band band strap_pitch pitch strap_offset offset
    set into [expr {fmod($y - $offset + 0.2, $pitch)}]
    return [expr {$into < $band + 0.4}]
}
set layers {}
foreach {layer pitch offset} {M4 0.096 0.012 M6 0.128 0.016} {
    for {set y [expr {$offset + floor(($height - 0.5 - $offset) / $pitch) * $pitch}]} {$y > $south} \
        {set y [expr {$y - $pitch}]} {
        if {$layer eq "M6" && [under_strap $y]} continue
        lappend layers [list $y $layer]
    }
}
set slots [lsort -real -decreasing -index 0 $layers]
if {[llength $rows] > [llength $slots]} {
    error "[llength $rows] edge pin rows need more than the [llength $slots] slots above the south band"
}
foreach entry $rows slot [lrange $slots 0 [llength $rows]-1] {
    lassign $entry west east
    lassign $slot y layer
    foreach name [list $west $east] x [list 0 $width] {
        if {$name eq ""} continue
        if {[$block findBTerm $name] eq "NULL"} { error "no port $name" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# Pooling lane on every fourth M5 track of the south edge. The top's lane registers sit in a narrow
# band right under these pins, and with the pins on every other track the registers spread sideways
# and the band overflowed.
set pitch 0.192

# The pins keep clear of the M5 straps. A strap stopped short of the edge leaves the bottom rail
# without vias (sign-off read 0.73% of drop on VSS there).
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
set m5_band [expr {2 * $m5_width + $m5_spacing}]
proc under_m5_strap {x} {
    upvar #0 m5_band band m5_pitch pitch m5_offset offset
    return [expr {fmod($x - $offset + 0.15, $pitch) < $band + 0.3}]
}

# Clock pin at mid-edge
set middle [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# Pool pin helpers
proc channel_middle {west east} {
    set west_box [[[ord::get_db_block] findInst $west] getBBox]
    set east_box [[[ord::get_db_block] findInst $east] getBBox]
    return [expr {([dbu [$west_box xMax]] + [dbu [$east_box xMin]]) / 2.0}]
}
proc on_track {x} { return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] }

# Pin runs past the straps
proc pool_slots {count first pitch} {
    set slots {}
    set x [on_track $first]
    while {[llength $slots] < $count} {
        if {[under_m5_strap $x]} {
            set x [expr {$x + 0.048}]
            continue
        }
        lappend slots $x
        set x [expr {$x + $pitch}]
    }
    return $slots
}
proc place_pool_run {names slots} {
    foreach name $names x $slots {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    }
}

# Each half of the data leaves beside the channel of the banks that read and correct it (banks 0
# and 1 for words 0 to 3, banks 2 and 3 for words 4 to 7). The lane's control sits just east of the
# clock.
set data [port_bits pool_data]
set words_low [lrange $data 0 255]
set words_high [lrange $data 256 511]
set low_middle [channel_middle [$bank0 getName] [$bank1 getName]]
set high_middle [channel_middle [$bank2 getName] [$bank3 getName]]

# Words 0 to 3
set slots [pool_slots 256 [expr {$low_middle - 128 * $pitch * 1.3}] $pitch]
if {[lindex $slots end] > $middle - 1.0} {
    set span [expr {[lindex $slots end] - [lindex $slots 0]}]
    set slots [pool_slots 256 [expr {$middle - 1.2 - $span}] $pitch]
}
if {[lindex $slots 0] < 0.5} { error "pool pins of words 0 to 3 pass the west edge" }
place_pool_run $words_low $slots

# Lane control
set control {}
foreach name {pool_req_valid pool_req_ready pool_retire_valid pool_retire_ready pool_retire_slot
              pool_data_valid pool_data_ready pool_data_last pool_data_err pool_data_slot} {
    set control [concat $control [port_bits $name]]
}
set slots [pool_slots [llength $control] [expr {$middle + 1.0}] $pitch]
place_pool_run $control $slots
set control_end [lindex $slots end]

# Words 4 to 7
set slots [pool_slots 256 [expr {max($high_middle - 128 * $pitch * 1.3, $control_end + $pitch)}] $pitch]
if {[lindex $slots end] > $width - 0.5} {
    set slots [pool_slots 256 [expr {$control_end + $pitch}] $pitch]
}
if {[lindex $slots end] > $width - 0.5} { error "pool pins of words 4 to 7 pass the east edge" }
place_pool_run $words_high $slots

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -row_min_width $::env(ROW_MIN_WIDTH) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage 1_floorplan
