# Scan chains stitched by placement

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set lockup [$db findMaster $::env(LOCKUP_CELL)]
if {$lockup eq "NULL"} {
    error "no lockup latch cell $::env(LOCKUP_CELL)"
}

# Only scan flops are collected, because the TAP's flops and the reset synchronizer's were never
# swapped. The TAP runs on tck and the synchronizer's clear is the raw reset port, so neither could
# shift with the core's flops.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [dbu [$box xCenter]] [dbu [$box yCenter]] [$clock getName]]
}
set count [llength $flops]
if {$count < $chains} {
    error "$count scan flops for $chains chains"
}

# Port net, made if missing
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Each chain's head and tail. In the partition a chain runs from scan_in to the tie that synthesis
# left on scan_out. At the top the RTL already runs scan_in through the partitions and back along the
# return lanes to the first partition's scan_ret_out, which drives scan_out, so the top's own segment
# goes in between and nothing else is rewired.
set heads {}
set tails {}
set first_stage [expr {[info exists ::env(FIRST_STAGE)] ? $::env(FIRST_STAGE) : ""}]
if {$first_stage ne ""} {
    set stage [$block findInst $first_stage]
    if {$stage eq "NULL"} { error "no partition $first_stage" }
}
for {set k 0} {$k < $chains} {incr k} {
    if {$first_stage eq ""} {
        set head [port_net "scan_in\[$k\]"]
        set net [port_net "scan_out\[$k\]"]
        set tail {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm A]
                if {$input ne "NULL"} {
                    set tail $input
                } else {
                    $iterm disconnect
                    set tail [list net $net]
                }
            }
        }
        if {$tail eq {}} { error "nothing drives scan_out\[$k\]" }
    } else {
        set return [$stage findITerm "scan_ret_out\[$k\]"]
        set head [$return getNet]
        if {$head eq "NULL"} { error "$first_stage/scan_ret_out\[$k\] is open" }

        # Back through the port buffers
        set net [port_net "scan_out\[$k\]"]
        set tail [list net $net]
        while {$net ne $head} {
            set buffer {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
            }
            if {$buffer eq {} || ![string match BUF* [[$buffer getMaster] getName]]} {
                error "scan_out\[$k\] is not driven from $first_stage/scan_ret_out\[$k\]"
            }
            set tail [$buffer findITerm A]
            set net [$tail getNet]
        }

        # Return lane on own net
        if {[lindex $tail 0] eq "net"} {
            set head [odb::dbNet_create $block scan_return_$k]
            $return disconnect
            $return connect $head
        }
    }
    lappend heads $head
    lappend tails $tail
}

# Bands of equal flop count from south to north go to the chains in the order of the ports at their
# west ends (scan_in in the partition, scan_out at the top), so that no chain reaches across another
# to its ports.
set end_port [expr {$first_stage eq "" ? "scan_in" : "scan_out"}]
set pin_order {}
for {set k 0} {$k < $chains} {incr k} {
    set term [$block findBTerm "$end_port\[$k\]"]
    lappend pin_order [list $k [dbu [[$term getBBox] yCenter]]]
}
set pin_order [lsort -real -index 1 $pin_order]
set flops [lsort -real -index 2 $flops]

# Inside a band the chain runs west to east in columns, up one and down the next. Each clock branch
# is kept together, so that a chain changes branch as seldom as it can.
set column $::env(SCAN_COLUMN)
proc chain_order {flops column} {
    set branches {}
    foreach flop $flops {
        dict lappend branches [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {branch members} $branches {
        set sum 0.0
        foreach flop $members { set sum [expr {$sum + [lindex $flop 1]}] }
        lappend ranked [list $branch [expr {$sum / [llength $members]}]]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $ranked] {
        set keyed {}
        foreach flop [dict get $branches [lindex $entry 0]] {
            lassign $flop inst x y
            set lane [expr {int(floor($x / $column))}]
            set rise [expr {$lane % 2 == 0 ? $y : -$y}]
            lappend keyed [list $lane $rise $flop]
        }
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# Lockup latch after a flop
proc add_lockup {name clock data site} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $::lockup $name]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $out
    $latch setLocation {*}$site
    $latch setPlacementStatus PLACED
    return $out
}

# The latch takes the clock of the flop before it, so that it holds that flop's bit through the high
# phase and the next branch may clock up to half a period late.
set latches 0
set start 0
for {set index 0} {$index < $chains} {incr index} {
    set k [lindex $pin_order $index 0]
    set stop [expr {($index + 1) * $count / $chains}]
    set members [chain_order [lrange $flops $start [expr {$stop - 1}]] $column]
    set start $stop

    # Stitch the band's flops
    set net [lindex $heads $k]
    set branch ""
    set crossing 0
    foreach flop $members {
        lassign $flop inst x y clock
        if {$branch ne "" && $clock ne $branch} {
            set net [add_lockup scan_lockup_${k}_$crossing [[$previous findITerm CLK] getNet] $net \
                [$previous getLocation]]
            incr crossing
        }
        set previous $inst
        set branch $clock
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_unused_[$inst getName]]
            [$inst findITerm QN] connect $net
        }
    }

    # Closing latch
    set net [add_lockup scan_lockup_${k}_end [[$previous findITerm CLK] getNet] $net [$previous getLocation]]
    set tail [lindex $tails $k]
    if {[lindex $tail 0] eq "net"} {
        set out [[$block findInst scan_lockup_${k}_end] findITerm Q]
        $out disconnect
        $out connect [lindex $tail 1]
        odb::dbNet_destroy $net
    } else {
        $tail disconnect
        $tail connect $net
    }
    set latches [expr {$latches + $crossing + 1}]
    puts "scan chain $k: [llength $members] flops, $crossing branch crossings"
}
puts "scan stitch: $count flops in $chains chains, $latches lockup latches"

# Unused scan_out ties
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set loads 0
    foreach net $nets {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "scan stitch: $removed unused ties removed"

# Legalize and repair
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage 5_scan_chains
write_verilog $::env(RESULTS)/5_scan_chains.v
