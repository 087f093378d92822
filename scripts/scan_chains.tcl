# Scan chain definitions traced from the layout, for hand-off and for the balance and shift checks
#
# Each chain is followed backwards from scan_out[k] through its flops (SI to QN), lockup latches,
# repair buffers and inverters, and at the top through each partition's chain and return lane, to
# scan_in[k]. Anything else on the way is a broken chain and fails. Writes CHAINS_OUT (one line a
# chain: name, flops, latches, inversions, and at a partition the return lane's inversions) and
# SCANDEF_OUT (the chains as a DEF SCANCHAINS section). At the top PARTITION_CHAINS names the
# partition's table.

foreach name {CHECK_DEF CHAINS_OUT SCANDEF_OUT SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set design [$block getName]

set partition {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
    set file [open $::env(PARTITION_CHAINS) r]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 6 && [string is integer [lindex $line 1]]} {
            dict set partition [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $file
}

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

# Follows a net back to the given port; returns {elements flops latches inversions}, elements from
# the port on
proc trace {net port chain} {
    global partition
    set elements {}
    set flops 0
    set latches 0
    set inversions 0
    set steps 0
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
                set elements [linsert $elements 0 [list [$inst getName] SI QN]]
                incr flops
                incr inversions
                set net [[$inst findITerm SI] getNet]
            }
            DLL* {
                set elements [linsert $elements 0 [list [$inst getName] D Q]]
                incr latches
                set net [[$inst findITerm D] getNet]
            }
            BUF* - HB* - CKBUF* {
                set net [[$inst findITerm A] getNet]
            }
            INV* - CKINV* {
                incr inversions
                set net [[$inst findITerm A] getNet]
            }
            esp_stage {
                if {![regexp {^scan_(out|ret_out)\[([0-9]+)\]$} $pin -> kind bit]} {
                    fail "chain $chain passes [$inst getName]/$pin"
                }
                if {![dict exists $partition $bit]} { fail "no partition chain $bit in PARTITION_CHAINS" }
                lassign [dict get $partition $bit] inner_flops inner_latches inner_inversions return_inversions
                if {$kind eq "out"} {
                    set input "scan_in\[$bit\]"
                    set elements [linsert $elements 0 [list [$inst getName] $input $pin $inner_flops]]
                    incr flops $inner_flops
                    incr latches $inner_latches
                    incr inversions $inner_inversions
                } else {
                    set input "scan_ret_in\[$bit\]"
                    incr inversions $return_inversions
                }
                set net [[$inst findITerm $input] getNet]
            }
            default {
                fail "chain $chain passes [$inst getName] ($master), which no chain may hold"
            }
        }
        if {[incr steps] > 1000000} { fail "chain $chain loops" }
    }
    return [list $elements $flops $latches $inversions]
}

set table [open $::env(CHAINS_OUT) w]
puts $table "# chain flops latches inversions return_inversions, traced by scripts/scan_chains.tcl from $::env(CHECK_DEF)"
set scandef [open $::env(SCANDEF_OUT) w]
puts $scandef "# Written by scripts/scan_chains.tcl from $::env(CHECK_DEF)"
puts $scandef "VERSION 5.8 ;"
puts $scandef "DIVIDERCHAR \"/\" ;"
puts $scandef "BUSBITCHARS \"\[\]\" ;"
puts $scandef "DESIGN $design ;"
puts $scandef "SCANCHAINS $::env(SCAN_CHAINS) ;"

for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$out eq "NULL"} { fail "no port scan_out\[$k\]" }
    lassign [trace [$out getNet] "scan_in\[$k\]" $k] elements flops latches inversions

    # The partition's return lane, a feedthrough that may hold repair inverters
    set return_inversions 0
    set ret [$block findBTerm "scan_ret_out\[$k\]"]
    if {$ret ne "NULL"} {
        lassign [trace [$ret getNet] "scan_ret_in\[$k\]" "return $k"] lane lane_flops lane_latches return_inversions
        if {$lane_flops || $lane_latches} { fail "return lane $k holds scan cells" }
    }
    puts $table [format "chain %d %d %d %d %d" $k $flops $latches $inversions $return_inversions]
    puts [format "chain %d: %d flops, %d lockup latches, %d inversions" $k $flops $latches $inversions]

    puts $scandef "- chain$k"
    puts $scandef "  + START PIN scan_in\[$k\]"
    puts $scandef "  + ORDERED"
    foreach element $elements {
        lassign $element name in out length
        set line "    $name ( IN $in ) ( OUT $out )"
        if {$length ne ""} { append line " ( BITS $length )" }
        puts $scandef $line
    }
    puts $scandef "  + STOP PIN scan_out\[$k\] ;"
}
puts $scandef "END SCANCHAINS"
puts $scandef "END DESIGN"
close $scandef
close $table
puts "PASS: $::env(SCAN_CHAINS) chains traced"
