# The top's at-speed modes take no setup check into a partition's scan inputs. That holds only if each
# scan input reaches nothing but SI pins of scan flops whose SE pin is the scan_en port, which this
# script checks on the partition's final layout. Exit status: the number of misses.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set misses 0

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads past buffers and inverters, whose polarity does not matter to an SI pin
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[loads_of $out] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The port behind a net, past buffers and inverters, with a trailing "~" for an odd count of inverters
proc source_port {net {inverted 0}} {
    foreach term [$net getBTerms] { return "[$term getName][expr {$inverted ? "~" : ""}]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} { return [source_port [[$inst findITerm A] getNet] $inverted] }
        if {[string match INV* [[$inst getMaster] getName]]} {
            return [source_port [[$inst findITerm A] getNet] [expr {!$inverted}]]
        }
        return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return "nothing"
}

set enable $::env(SCAN_ENABLE)
set checked 0
foreach term [$block getBTerms] {
    if {![string match $::env(PROOF_PORTS) [$term getName]]} continue
    incr checked
    set net [$term getNet]
    if {$net eq "NULL"} {
        puts "MISS  [$term getName] is not connected"
        incr misses
        continue
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] || $pin ne "SI"} {
            puts "MISS  [$term getName] reaches $pin of [$inst getName] ($master)"
            incr misses
            continue
        }
        set se [source_port [[$inst findITerm SE] getNet]]
        if {$se ne $enable} {
            puts "MISS  [$term getName] reaches [$inst getName], whose SE comes from $se"
            incr misses
            continue
        }
        puts "PASS  [$term getName] reaches only SI of [$inst getName], SE from $enable"
    }
}
if {$checked == 0} {
    puts "MISS  no port matches $::env(PROOF_PORTS)"
    incr misses
}
puts "scan input proof: $checked ports, $misses misses"
exit $misses
