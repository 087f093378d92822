# A placed partition with one bank pushed onto its neighbour and one cell's VDD pin cut off, which the
# CI checks must refuse. Written as a database for them to read.
source flow/setup.tcl
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks $inst }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] first second
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} {
        $pin disconnect
        break
    }
}

write_db $::env(BROKEN_DB)
