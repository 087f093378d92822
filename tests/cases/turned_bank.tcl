# A partition that misses its floorplan targets: the first data bank turned to R180 and dropped
# into the corridor, and a fill pin moved off its edge. The target check must fail on it.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + [ord::microns_to_dbu 15]}]
        break
    }
}
set pin [lindex [[$block findBTerm fill_out_valid] getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
foreach shape [$pin getBoxes] { odb::dbBox_destroy $shape }
odb::dbBox_create $pin $layer [ord::microns_to_dbu 60] [ord::microns_to_dbu 0] \
    [expr {[ord::microns_to_dbu 60] + [$box dx]}] [$box dy]

write_def $::env(CHECK_DEF)
