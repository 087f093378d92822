# Scan flop swap

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net to drive the scan enables"
}

# Flops left out by name
proc excluded {name} {
    foreach pattern [env_list SCAN_EXCLUDE] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The new cell keeps the register's name, so that sign-off still pairs it with the RTL.
# Until the chains are stitched, SI reads the same net as D.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7.*)$} [[$inst getMaster] getName] -> drive kit]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }
    set scan [$db findMaster SDFH${drive}_$kit]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SI] connect [dict get $nets D]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept left out by name"

save_stage 2_scan
