# Scan chain definitions from layout

# Required settings
foreach name {CHECK_DEF CHAINS_OUT SCANDEF_OUT SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

# Partition chain definitions
set partition {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
    if {![file readable $::env(PARTITION_CHAINS)]} { fail "no partition chains $::env(PARTITION_CHAINS)" }
    set file [open $::env(PARTITION_CHAINS) r]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch -- [lindex $line 0] {
            chain {
                if {[llength $line] != 8} { fail "bad line in $::env(PARTITION_CHAINS): $line" }
                dict set partition chain [lindex $line 1] [lrange $line 4 end]
            }
            return {
                if {[llength $line] != 6} { fail "bad line in $::env(PARTITION_CHAINS): $line" }
                dict set partition return [lindex $line 1] [lrange $line 4 end]
            }
            cell {
                if {[llength $line] != 6} { fail "bad line in $::env(PARTITION_CHAINS): $line" }
                dict lappend partition cells,[lindex $line 1] [lrange $line 2 end]
            }
            default { fail "bad line in $::env(PARTITION_CHAINS): $line" }
        }
    }
    close $file
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set design [$block getName]

# Driver of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

# Follows a net back to the given port, and fails on anything but scan flops, lockup latches,
# buffers, inverters and the partitions' scan pins. Returns the steps in shift order: {flop NAME},
# {lockup NAME}, {invert}, {partition INSTANCE BIT} and {return INSTANCE BIT}.
proc trace {net port chain} {
    set steps {}
    set count 0
    while 1 {
        if {$net eq "NULL"} { fail "chain $chain is open before reaching $port" }
        lassign [driver $net] kind from
        if {$from eq {}} { fail "chain $chain: net [$net getName] has no driver" }
        if {$kind eq "port"} {
            if {[$from getName] ne $port} {
                fail "chain $chain starts at [$from getName], not $port"
            }
            break
        }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        set pin [[$from getMTerm] getName]
        switch -glob -- $master {
            SDFH* {
                lappend steps [list flop [$inst getName]]
                set net [[$inst findITerm SI] getNet]
            }
            DLL* {
                lappend steps [list lockup [$inst getName]]
                set net [[$inst findITerm D] getNet]
            }
            BUF* - HB* - CKBUF* {
                set net [[$inst findITerm A] getNet]
            }
            INV* - CKINV* {
                lappend steps [list invert]
                set net [[$inst findITerm A] getNet]
            }
            esp_stage {
                if {![regexp {^scan_(out|ret_out)\[([0-9]+)\]$} $pin -> side bit]} {
                    fail "chain $chain passes [$inst getName]/$pin"
                }
                if {$side eq "out"} {
                    lappend steps [list partition [$inst getName] $bit]
                    set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
                } else {
                    lappend steps [list return [$inst getName] $bit]
                    set net [[$inst findITerm "scan_ret_in\[$bit\]"] getNet]
                }
            }
            default {
                fail "chain $chain passes [$inst getName] ($master), which no chain may hold"
            }
        }
        if {[incr count] > 1000000} { fail "chain $chain loops" }
    }
    return [lreverse $steps]
}

# Netlist names without DEF escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Chain file header
set table [open $::env(CHAINS_OUT) w]
puts $table "# Scan chain definitions of $design, traced by scripts/scan_chains.tcl from $::env(CHECK_DEF)"
puts $table "#"
puts $table "# chain K SCAN_IN SCAN_OUT LENGTH LATCHES INVERSIONS PARITY"
puts $table "#   LENGTH is the number of scan flops, and so of shift cycles from SCAN_IN to SCAN_OUT. INVERSIONS"
puts $table "#   counts the inverting stages on the way. PARITY is 1 where SCAN_OUT shows the complement of the"
puts $table "#   bit shifted in."
puts $table "# cell K POSITION KIND PARITY INSTANCE"
puts $table "#   One line for each cell of chain K, in shift order from SCAN_IN. POSITION counts shift stages"
puts $table "#   from 0. KIND is flop (SDFH, which passes its bit on from QN) or lockup (a latch, which holds"
puts $table "#   the bit of the flop before it and adds no shift cycle). PARITY is 1 where the bit held in the"
puts $table "#   cell is the complement of the bit shifted in at SCAN_IN. A partition's cells are named"
puts $table "#   INSTANCE/CELL."
puts $table "# return K SCAN_RET_IN SCAN_RET_OUT INVERSIONS PARITY"
puts $table "#   The partition's return lane K, a feedthrough with no scan cell."

# SCANDEF header
set scandef [open $::env(SCANDEF_OUT) w]
puts $scandef "# Written by scripts/scan_chains.tcl from $::env(CHECK_DEF)"
puts $scandef "VERSION 5.8 ;"
puts $scandef "DIVIDERCHAR \"/\" ;"
puts $scandef "BUSBITCHARS \"\[\]\" ;"
puts $scandef "DESIGN $design ;"
puts $scandef "SCANCHAINS $::env(SCAN_CHAINS) ;"

# Trace each chain
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set in "scan_in\[$k\]"
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$out eq "NULL"} { fail "no port scan_out\[$k\]" }
    set steps [trace [$out getNet] $in $k]

    # Cell parity from scan_in
    set cells {}
    set elements {}
    set position -1
    set latches 0
    set inversions 0
    set parity 0
    foreach step $steps {
        lassign $step kind name bit
        switch -- $kind {
            flop {
                incr position
                lappend cells [list $position flop $parity [plain $name]]
                lappend elements "$name ( IN SI ) ( OUT QN )"
                incr inversions
                set parity [expr {1 - $parity}]
            }
            lockup {
                if {$position < 0} { fail "chain $k starts with lockup latch $name" }
                lappend cells [list $position lockup $parity [plain $name]]
                lappend elements "$name ( IN D ) ( OUT Q )"
                incr latches
            }
            invert {
                incr inversions
                set parity [expr {1 - $parity}]
            }
            partition {
                if {![dict exists $partition chain $bit]} { fail "no partition chain $bit in PARTITION_CHAINS" }
                lassign [dict get $partition chain $bit] inner_length inner_latches inner_inversions inner_parity
                set inner_cells [expr {[dict exists $partition cells,$bit] ? [dict get $partition cells,$bit] : {}}]
                if {[llength $inner_cells] != $inner_length + $inner_latches} {
                    fail "partition chain $bit lists [llength $inner_cells] cells for $inner_length flops and $inner_latches latches"
                }
                foreach cell $inner_cells {
                    lassign $cell inner_position inner_kind cell_parity cell_name
                    lappend cells [list [expr {$position + 1 + $inner_position}] $inner_kind \
                        [expr {$parity ^ $cell_parity}] [plain $name]/$cell_name]
                }
                lappend elements "$name ( IN scan_in\[$bit\] ) ( OUT scan_out\[$bit\] ) ( BITS $inner_length )"
                incr position $inner_length
                incr latches $inner_latches
                incr inversions $inner_inversions
                set parity [expr {$parity ^ $inner_parity}]
            }
            return {
                if {![dict exists $partition return $bit]} { fail "no partition return lane $bit in PARTITION_CHAINS" }
                lassign [dict get $partition return $bit] lane_inversions lane_parity
                incr inversions $lane_inversions
                set parity [expr {$parity ^ $lane_parity}]
            }
        }
    }
    set length [expr {$position + 1}]
    if {$length == 0} { fail "chain $k holds no scan flop" }
    puts $table [format "chain %d %s %s %d %d %d %d" $k $in "scan_out\[$k\]" $length $latches $inversions $parity]
    foreach cell $cells {
        puts $table "cell $k [join $cell { }]"
    }
    puts [format "chain %d: %d flops, %d lockup latches, %d inversions, parity %d" $k $length $latches \
        $inversions $parity]

    # Return lane, inverters only
    set ret [$block findBTerm "scan_ret_out\[$k\]"]
    if {$ret ne "NULL"} {
        set lane_inversions 0
        foreach step [trace [$ret getNet] "scan_ret_in\[$k\]" "return $k"] {
            if {[lindex $step 0] ne "invert"} { fail "return lane $k holds [lindex $step 0] [lindex $step 1]" }
            incr lane_inversions
        }
        puts $table [format "return %d scan_ret_in\[%d\] scan_ret_out\[%d\] %d %d" $k $k $k $lane_inversions \
            [expr {$lane_inversions % 2}]]
    }

    # SCANDEF chain
    puts $scandef "- chain$k"
    puts $scandef "  + START PIN $in"
    puts $scandef "  + ORDERED"
    foreach element $elements {
        puts $scandef "    $element"
    }
    puts $scandef "  + STOP PIN scan_out\[$k\] ;"
}
puts $scandef "END SCANCHAINS"
puts $scandef "END DESIGN"
close $scandef
close $table
puts "PASS: $::env(SCAN_CHAINS) chains traced"
