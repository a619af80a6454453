# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins, which the top reaches from M7.
lassign $::env(PDN_M5_STRAPS) width spacing pitch offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' rails run along M4 the whole width of a memory and are fed
# from M5. The core's straps at 5.4 um leave some memories a single pair over
# them, and the drop along the rails then broke the slice's share, so each
# memory gets its own M5 straps at half that pitch.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch [expr { $pitch / 2 }] \
  -offset [expr { $pitch / 4 }]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
