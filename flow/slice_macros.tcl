set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set halo $::env(MACRO_ROWS_HALO_X)
set strip $::env(HOLD_STRIP_WIDTH)

# BANK COLUMNS
# Bank 0 stands against the west edge, mirrored so that its pins face east,
# and bank 1 against the east edge with its pins facing west. Each column is
# stacked from the core's south edge, raised onto the M4 track grid so that
# every macro pin lies on a track.
set columns(b0) {}
set columns(b1) {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fakeregfile_128x64" } {
    continue
  }
  set name [$inst getName]
  set banks [regexp -all -inline {b[01]} $name]
  if { [llength [lsort -unique $banks]] != 1 } {
    utl::error FLW 711 "Memory $name names no single bank (b0 or b1)"
  }
  lappend columns([lindex $banks 0]) $name
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
set track_pitch 0.048
set column_y0 [expr { ceil($core_y0 / $track_pitch - 1e-6) * $track_pitch }]

# The east column's pin edge stands 12 nm outside an M5 track and 3 nm
# outside an M3 track. A via dropped onto a pin from either then keeps at
# least 28 nm from the memory's M4 rails, which begin 48 nm inside its edge,
# and the tracks inside the edge would overlap the rails. Flush with the core, such vias came within 23 nm of
# the rails and failed corner and end-of-line spacing on every pin. The two
# track grids repeat together every 144 nm.
set pin_grid 0.144
set pin_phase 0.120

foreach bank {b0 b1} {
  if { [llength $columns($bank)] != 3 } {
    utl::error FLW 712 "Bank $bank has [llength $columns($bank)] memories, not 3"
  }
  if { $bank == "b0" } {
    set x $core_x0
    set orientation MY
  } else {
    set x [expr { floor(($core_x1 - $macro_width - $pin_phase) / $pin_grid) * $pin_grid + $pin_phase }]
    set orientation R0
  }
  set column_x($bank) $x
  set y $column_y0
  foreach name [lsort -dictionary $columns($bank)] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr { $y + $macro_height }]
  }
}

# HOLD BUFFER STRIPS
# Soft blockages keep the global placer's logic off the 4 um beside each
# column's pins and leave that room to the hold buffers on the memory inputs.
set column_y1 [expr { $column_y0 + 3 * $macro_height }]
set west_edge [expr { $core_x0 + $macro_width + $halo }]
set east_edge [expr { $column_x(b1) - $halo }]
foreach {x0 x1} [list $west_edge [expr { $west_edge + $strip }] \
                   [expr { $east_edge - $strip }] $east_edge] {
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] \
    [expr { round($column_y0 * $dbu) }] [expr { round($x1 * $dbu) }] \
    [expr { round(($column_y1 + $halo) * $dbu) }]]
  $blockage setSoft
}
