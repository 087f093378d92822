# Scan inputs reach only SI

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set misses 0

# Buffers by master name
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads past buffers and inverters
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

# Source port, ~ when inverted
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

# The top's at-speed modes take no setup check into a partition's scan inputs or out of the return
# lanes. That holds only if each such input reaches nothing but SI pins of scan flops whose SE is the
# scan_en port. PROOF_PORTS names ports, or pins of an instance as INSTANCE/PIN.
set enable $::env(SCAN_ENABLE)
set checked 0
set starts {}
if {[string first / $::env(PROOF_PORTS)] >= 0} {
    lassign [split $::env(PROOF_PORTS) /] inst_name pin_pattern
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match $pin_pattern $pin]} { lappend starts [list "$inst_name/$pin" [$iterm getNet]] }
        }
    }
} else {
    foreach term [$block getBTerms] {
        if {[string match $::env(PROOF_PORTS) [$term getName]]} { lappend starts [list [$term getName] [$term getNet]] }
    }
}
# Loads of each input
foreach start $starts {
    lassign $start name net
    incr checked
    if {$net eq "NULL"} {
        puts "MISS  $name is not connected"
        incr misses
        continue
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] || $pin ne "SI"} {
            puts "MISS  $name reaches $pin of [$inst getName] ($master)"
            incr misses
            continue
        }
        set se [source_port [[$inst findITerm SE] getNet]]
        if {$se ne $enable} {
            puts "MISS  $name reaches [$inst getName], whose SE comes from $se"
            incr misses
            continue
        }
        puts "PASS  $name reaches only SI of [$inst getName], SE from $enable"
    }
}
# Verdict, misses as exit status
if {$checked == 0} {
    puts "MISS  nothing matches $::env(PROOF_PORTS)"
    incr misses
}
puts "scan input proof: $checked inputs, $misses misses"
exit $misses
