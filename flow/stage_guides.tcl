# Partition placement guides

source flow/regions.tcl

# The guides hold each part next to what it serves. Without them the slot allocator spread over the
# whole die, the fill buffer and the read path sat away from their banks, and about 1,800 nets
# crossed every north-south cut where the feedthroughs alone need about 930.

proc place_guides_set {} {
    region_clear
    set block [ord::get_db_block]
    set halo $::env(MACRO_HALO)
    set die [$block getDieArea]
    set width [um_of [$die xMax]]
    set height [um_of [$die yMax]]

    # Bank outlines
    lassign [region_outline {u_banks.g_data\[0\].u_bank.g_wide.u_macro}] b0x0 b0y0 b0x1 b0y1
    lassign [region_outline {u_banks.g_data\[1\].u_bank.g_wide.u_macro}] b1x0 - b1x1 -
    lassign [region_outline {u_banks.g_data\[2\].u_bank.g_wide.u_macro}] b2x0 - b2x1 -
    lassign [region_outline {u_banks.g_data\[3\].u_bank.g_wide.u_macro}] b3x0 - b3x1 -
    set south [expr {$b0y0 - $halo}]
    set top [expr {$b0y1 + $halo}]

    # Registers name the parts. Bank k keeps data bits 128k to 128k+127, which are words 2k and
    # 2k+1.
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
        if {$part eq "" || ![region_sequential $inst]} { continue }
        lappend parts [list $part $inst]
    }
    # Read and write parts are claimed first, so that the logic between a control register and a
    # bank's address goes with the bank.
    foreach order {channel_a channel_b west} {
        foreach entry $parts {
            lassign $entry part inst
            if {$part ne $order} { continue }
            region_claim $part $inst
        }
    }

    # Region boxes
    set boxes(channel_a) [list \
        [region_box [expr {$b0x1 + $halo}] $south [expr {$b1x0 - $halo}] $top] \
        [region_box $b0x0 0 $b1x1 $south]]
    set boxes(channel_b) [list \
        [region_box [expr {$b2x1 + $halo}] $south [expr {$b3x0 - $halo}] $top] \
        [region_box $b2x0 0 $width $south]]
    set boxes(west) [list [region_box 0 0 [expr {$b0x0 - $halo}] $height]]

    # Create the regions
    set made {channel_a channel_b west}
    if {[info exists ::env(PLACE_GUIDE_PARTS)]} { set made $::env(PLACE_GUIDE_PARTS) }
    foreach part $made {
        region_create $part $boxes($part)
    }
}

proc place_guides_clear {} {
    region_clear
}
