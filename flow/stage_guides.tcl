# Placement guides for the partition, set for global placement and taken off after it.
#
# The first global route of the partition failed because about 1,800 nets crossed every north-south
# cut of the die where the feedthroughs alone need about 930 (runs/partition_route.rst): the slot
# allocator spread over the whole die, and the fill buffer and the read path sat away from the
# banks that they write and read. The guides hold each part next to what it serves:
#   west      slot allocator, directory, order queue and fill register, where the lanes enter, and
#             the check bank's writes and reads beside the directory row
#   channel_a writes of banks 0 and 1 and the read path of words 0 to 3, in their channel and the
#             south band under them, over the pool pins of those words
#   channel_b the same for banks 2 and 3 and words 4 to 7
# Flip-flops and macro pins name the parts; the unnamed logic joins the part whose registers or
# macro inputs it feeds, found by walking back from them through the logic.

source flow/regions.tcl

proc place_guides_set {} {
    region_clear
    set block [ord::get_db_block]
    set halo $::env(MACRO_HALO)
    set die [$block getDieArea]
    set width [um_of [$die xMax]]
    set height [um_of [$die yMax]]

    lassign [region_outline {u_banks.g_data\[0\].u_bank.g_wide.u_macro}] b0x0 b0y0 b0x1 b0y1
    lassign [region_outline {u_banks.g_data\[1\].u_bank.g_wide.u_macro}] b1x0 - b1x1 -
    lassign [region_outline {u_banks.g_data\[2\].u_bank.g_wide.u_macro}] b2x0 - b2x1 -
    lassign [region_outline {u_banks.g_data\[3\].u_bank.g_wide.u_macro}] b3x0 - b3x1 -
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
        if {$part eq "" || ![region_sequential $inst]} { continue }
        lappend parts [list $part $inst]
    }
    # Read and write parts first, so that the logic between a control register and a bank's
    # address goes with the bank
    foreach order {channel_a channel_b west} {
        foreach entry $parts {
            lassign $entry part inst
            if {$part ne $order} { continue }
            region_claim $part $inst
        }
    }

    # Regions: each channel with the south band under its banks, the west region to the first bank
    # over the directory row
    set boxes(channel_a) [list \
        [region_box [expr {$b0x1 + $halo}] $south [expr {$b1x0 - $halo}] $top] \
        [region_box $b0x0 0 $b1x1 $south]]
    set boxes(channel_b) [list \
        [region_box [expr {$b2x1 + $halo}] $south [expr {$b3x0 - $halo}] $top] \
        [region_box $b2x0 0 $width $south]]
    set boxes(west) [list [region_box 0 0 [expr {$b0x0 - $halo}] $height]]

    set made {channel_a channel_b west}
    if {[info exists ::env(PLACE_GUIDE_PARTS)]} { set made $::env(PLACE_GUIDE_PARTS) }
    foreach part $made {
        region_create $part $boxes($part)
    }
}

proc place_guides_clear {} {
    region_clear
}
