# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 to M6 feed the top's own rows as in the slice. M7 runs over the whole
# strip and picks up the slices' M6 pins, and the M8 and M9 mesh above it
# carries supply only. The via pitches on M6 to M7 and M8 to M9 keep the cuts
# apart by the kit's spacing, which the default arrays break. Each slice
# draws 41 mW at sign-off, where its memories' typical view gives 6.2 mW
# each, and the first mesh (M7 at 10.8 um, M8 and M9 1.6 um wide) dropped
# 3.9% from the bumps to the slices' pins. M7 now stands at 5.4 um, and M8
# and M9 at 10 um with the kit's widest strap of 2 um.
lassign $::env(PDN_M5_STRAPS) width spacing pitch offset
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -voltage_domains CORE -macro -cells l1d_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
