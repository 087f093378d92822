# Partition power grid

source flow/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps of each net come every 2.7 um, over cells and memories alike. At 5.4 um sign-off read a
# static drop of 0.69% on VDD and 0.77% on VSS against 0.4%, worst on the 18 nm rails between straps.
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
lassign $::env(M6_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories, M4 pins to M5
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -default
add_pdn_connect -grid memories -layers {M4 M5}

# Build and check
pdngen
source flow/clear_pins.tcl
clear_pins_of_straps

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_grid
