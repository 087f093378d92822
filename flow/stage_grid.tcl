# Partition power grid on M1 to M6, with its pins on the M6 straps for the top to join from M7

source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 at every row boundary; M5 straps over cells and memories alike, M6 across them.
# With M5 straps of each net every 5.4 um, sign-off read a static drop of 0.69% on VDD and 0.77% on
# VSS against 0.4%, the worst on the 18 nm rails between straps, so M5 comes every 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
lassign $::env(M6_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: their supply pins run along M4, under the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
source flow/clear_pins.tcl
clear_pins_of_straps

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_grid
