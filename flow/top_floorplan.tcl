# Top floorplan

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Partitions and register files
set stages [macros_of esp_stage]
set ways [macros_of fakeregfile_128x64]
if {[llength $stages] != 4 || [llength $ways] != 2} {
    error "expected four partitions and two register files"
}

# Plain flops count as the scan flops that replace them later.
set top_cells 0.0
set top_memories 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "esp_stage"} continue
    if {[regexp {^DFFHQN(x[0-9])_(ASAP7.*)$} [$master getName] -> drive kit]} {
        set master [$db findMaster SDFH${drive}_$kit]
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set top_memories [expr {$top_memories + $area}]
    } else {
        set top_cells [expr {$top_cells + $area}]
    }
}

# Partition areas as routed
set file [open $::env(BLOCK_AREA) r]
set stage_area [dict create {*}[read $file]]
close $file

# Track near a strap
proc under_strap {at straps} {
    if {$straps eq ""} { return 0 }
    lassign $straps width spacing pitch offset
    foreach start [list $offset [expr {$offset + $width + $spacing}]] {
        if {fmod($at - $start + 0.15 + 10 * $pitch, $pitch) < $width + 0.3} { return 1 }
    }
    return 0
}

# Slots on every other track of two layers. A slot under a strap of its layer moves on by one
# track, because pdngen stops a strap short of an edge pin in its way and the cells under a short
# strap lose their last rail.
proc slots {layers from to} {
    set found {}
    foreach {layer pitch offset straps} $layers {
        set at [expr {$offset + ceil((min($from, $to) - $offset) / $pitch) * $pitch}]
        while {$at <= max($from, $to)} {
            if {[under_strap $at $straps]} {
                set at [expr {$at + $pitch / 2}]
                continue
            }
            lappend found [list $at $layer]
            set at [expr {$at + $pitch}]
        }
    }
    set order [expr {$from < $to ? "-increasing" : "-decreasing"}]
    return [lsort -real $order -index 0 $found]
}

# Pin layers by edge
set horizontal {M4 0.096 0.012 {} M6 0.128 0.016 {}}
set vertical [list M5 0.096 0.012 $::env(M5_STRAPS) M7 0.128 0.016 {}]

# Fabric pins, AR channel first
set fabric {}
foreach field {arvalid arready arid araddr arlen arsize arburst arcache arprot arqos
               rvalid rready rid rresp rlast rcheck rdata} {
    set fabric [concat $fabric [port_bits m_axi_$field]]
}

# Die height and steps
set row 0.27
set step 0.432
set stage_width [width_of [lindex $stages 0]]
set stage_height [height_of [lindex $stages 0]]
set gap [expr {ceil($::env(PARTITION_GAP) / $step) * $step}]
set south [expr {ceil($::env(SOUTH_BAND) / $row) * $row}]
set north $::env(NORTH_MARGIN)
set east $::env(EAST_MARGIN)
set height [expr {ceil(($south + $stage_height + $north) / $row) * $row}]

# The west region takes whatever width brings the flat utilization to its target, but never less
# than its least width or the room that the fabric pins need. The flat figure counts every cell of
# the die over the core less the memories.
set util [expr {$::env(CORE_UTILIZATION) / 100.0}]
set all_cells [expr {4 * [dict get $stage_area cell_area] + $top_cells * $::env(CELL_GROWTH)}]
set memories [expr {4 * [dict get $stage_area macro_area] + $top_memories}]
set needed [expr {$all_cells / $util + $memories}]
set row_width [expr {4 * $stage_width + 3 * $gap + $east}]
set west [expr {ceil(($needed / $height - $row_width) / $step) * $step}]
set west [expr {max($west, ceil($::env(WEST_REGION) / $step) * $step)}]
while {[llength [slots $vertical 0.5 [expr {$west - 0.5}]]] < [llength $fabric]} {
    set west [expr {$west + $step}]
}
set width [expr {$west + $row_width}]
puts [format "floorplan: top cells %.0f um2, partitions' cells %.0f um2, memories %.0f um2" \
    $top_cells [expr {4 * [dict get $stage_area cell_area]}] $memories]
puts [format "floorplan: west region %.3f um, die %.3f x %.3f um" $west $width $height]

# Die and tracks
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site $::env(PLACE_SITE)
source $::env(TRACKS_FILE)

# Partitions west to east
set x $west
foreach stage $stages {
    place_macro -macro_name [$stage getName] -location [list $x $south] -orientation R0
    $stage setPlacementStatus FIRM
    set x [expr {$x + $stage_width + $gap}]
}

# Blocked channels between partitions
set x $west
foreach stage [lrange $stages 0 end-1] {
    set x [expr {$x + $stage_width}]
    create_blockage -region [list $x $south [expr {$x + $gap}] [expr {$south + $stage_height}]]
    set x [expr {$x + $gap}]
}

# Scanner register files, facing pair
lassign $ways way0 way1
set halo $::env(MACRO_HALO)
set way_y [expr {ceil(($south + $halo) / $row) * $row}]
set way_x [expr {ceil($::env(WEST_EDGE_ROOM) / $step) * $step}]
place_macro -macro_name [$way0 getName] -location [list $way_x $way_y] -orientation MY
set way_x [expr {$way_x + [width_of $way0] + $::env(REGFILE_CHANNEL)}]
place_macro -macro_name [$way1 getName] -location [list $way_x $way_y] -orientation R0
foreach way $ways {
    $way setPlacementStatus FIRM
}
if {$way_x + [width_of $way1] + $halo > $west} {
    error "west region of $west um is too narrow for the register files"
}

# Pins along one edge
proc place_row {names slots edge} {
    if {[llength $names] > [llength $slots]} {
        error "[llength $names] pins for [llength $slots] slots on the $edge edge"
    }
    foreach name $names slot [lrange $slots 0 [llength $names]-1] {
        lassign $slot at layer
        if {$edge eq "west"} {
            set location [list 0 $at]
        } elseif {$edge eq "north"} {
            set location [list $at $::height]
        } else {
            set location [list $at 0]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# Fabric pins, north edge
place_row $fabric [slots $vertical 0.5 [expr {$west - 0.5}]] north

# West edge, south to north
set west_pins {}
foreach name {clk rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in scan_out
              s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tkeep s_axis_tdata} {
    set west_pins [concat $west_pins [port_bits $name]]
}
place_row $west_pins [slots $horizontal 0.5 [expr {$height - 0.5}]] west

# Each lane pin goes straight under the partition's pin of the same bit, so that the pool registers
# need no wire along the band. A pin that would stop an M5 strap short of the bottom rail moves to
# the nearest track clear of the straps and two tracks from any other pin. The top's straps stand on
# another phase than the partition's, and with 36 of them cut the drop on VSS read 3.3% under
# partition 3.
proc free_track {x} {
    global taken
    set track [expr {round(($x - 0.012) / 0.048)}]
    for {set step 0} {$step < 40} {incr step} {
        foreach at [list [expr {$track + $step}] [expr {$track - $step}]] {
            if {[under_strap [expr {0.012 + $at * 0.048}] $::env(M5_STRAPS)]} continue
            if {[info exists taken([expr {$at - 1}])] || [info exists taken($at)] || [info exists taken([expr {$at + 1}])]} continue
            set taken($at) 1
            return [expr {0.012 + $at * 0.048}]
        }
    }
    error "no free M5 track near $x on the south edge"
}
for {set lane 0} {$lane < 4} {incr lane} {
    set stage [$block findInst u_stage$lane]
    if {$stage eq "NULL"} { error "no partition u_stage$lane" }
    foreach name {req_valid req_ready retire_valid retire_ready retire_slot
                  data_valid data_ready data_last data_err data_slot data} {
        foreach pin [port_bits pool${lane}_$name] {
            regsub "^pool${lane}_" $pin pool_ partner
            set iterm [$stage findITerm $partner]
            if {$iterm eq "NULL"} { error "partition has no pin $partner for $pin" }
            set x [free_track [dbu [[$iterm getBBox] xCenter]]]
            place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
        }
    }
}

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -row_min_width $::env(ROW_MIN_WIDTH) \
    -halo_width_x $halo -halo_width_y $halo

save_stage 1_floorplan
