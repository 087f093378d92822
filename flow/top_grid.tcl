# Top power grid

source flow/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh on M7 to M9. Straps of one net every p = 50/(2k+1) um pass under all their net's bumps, since
# the other rail's bumps sit 25 um off, and we take p = 10 um. Every layer of the mesh carries two
# straps of each net in each 10 um, 2.5 um apart.
# Width from the power estimate: along a strap fed at both ends of L and loaded by a band p/2 wide,
# the drop is J p L^2 Rs / (16 w); M8 and M9 share the load, and the bump's point feed doubles it.
# Fed at points under the bumps, straps of that width (1.2 um), one of each net every 10 um,
# dropped 2.2% (VDD) and 5.8% (VSS) at the top (K2), since the current spreads out from each feed
# over a short length of strap; the straps are therefore no narrower than MESH_WIDTH.
set bump_pitch $::env(BUMP_PITCH)
set strap_pitch $::env(MESH_PITCH)
set strap_step $::env(MESH_STEP)
set current [expr {$::env(POWER_DENSITY) * 1e-6 / $::env(SUPPLY)}]
set sheet $::env(MESH_SHEET_OHMS)
set allowed [expr {$::env(MESH_DROP_PCT) / 100.0 * $::env(SUPPLY)}]
set estimate_width [expr {2 * $current * $strap_pitch * $bump_pitch ** 2 * $sheet / (32 * $allowed)}]
set estimate_width [expr {ceil($estimate_width / 0.08) * 0.08}]
set mesh_width [expr {max($estimate_width, $::env(MESH_WIDTH))}]
set half [expr {$strap_pitch / 2.0}]
set first [expr {fmod($::env(BUMP_OFFSET), $strap_pitch)}]
puts [format "grid: %.2f uA/um2 asks for %.2f um; M8 and M9 straps %.2f um wide, two of each net every %.1f um" \
    [expr {$current * 1e6}] $estimate_width $mesh_width $strap_pitch]

# Core grid, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
# M6 straps stand on the partitions' own heights, so that none ends against a partition's edge pin.
lassign $::env(PARTITION_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
set stage_y [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_stage0] getBBox] yMin]]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset [expr {fmod($stage_y + $m6_offset, $m6_pitch)}]
foreach offset [list $first [expr {$first + $strap_step}]] {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$half - 0.544}] -pitch $strap_pitch \
        -offset $offset -starts_with POWER
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$half - $mesh_width}] \
        -pitch $strap_pitch -offset $offset -starts_with POWER
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$half - $mesh_width}] \
        -pitch $strap_pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants wider gaps between V6 and V8 cuts than pdngen's default arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, M6 pins to M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells esp_stage -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Register files: M5 and M6 straps over them, joined to the M7 mesh. Sign-off feeds a register
# file's current in at its centre, which M4 to M5 alone left 4 um from the nearest M7 strap.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.42 -starts_with POWER
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0 -starts_with POWER
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}

# Build and check
pdngen
source flow/clear_pins.tcl
clear_pins_of_straps

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_grid
