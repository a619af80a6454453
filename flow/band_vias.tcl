# RAIL VIAS UNDER THE CENTRE KEEP-OUT
# Under the centre keep-out of the north band, where the global placer puts
# no logic, the rails are joined to M5 on every fourth strap only. Each via
# stack from M2 to M5 takes an M4 track at every rail, and global routing was
# one track short on the strap columns there. Repair buffers of the band's
# long wires are still legalized into the keep-out, so BAND_VIA_STRAP_STEP
# can keep a denser set where their rails drop too far.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set slice [[ord::get_db] findMaster l1d_slice]
lassign $::env(SLICE_ORIGIN) slice_x0 slice_y0
set row_top [expr { $slice_y0 + double([$slice getHeight]) / $dbu }]
lassign $::env(CENTRE_KEEPOUT) width height
set zone_x0 [expr { $centre - $width / 2.0 }]
set zone_x1 [expr { $centre + $width / 2.0 }]
set zone_y0 $row_top
set zone_y1 [expr { $row_top + $height }]

lassign $::env(PDN_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_step 4
if { [info exists ::env(BAND_VIA_STRAP_STEP)] } {
  set strap_step $::env(BAND_VIA_STRAP_STEP)
}
set strap_x0 [expr { double([$core xMin]) / $dbu + $strap_offset }]
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }

      # The stacks' vias and the M3 and M4 pads between them
      if { [lsearch {M2 M3 M4} $layer] < 0 || (![$box isVia] && $layer eq "M2") } {
        continue
      }
      set x [expr { double([$box xCenter]) / $dbu }]
      set y [expr { double([$box yCenter]) / $dbu }]
      if { $x < $zone_x0 || $x > $zone_x1 || $y < $zone_y0 || $y > $zone_y1 } {
        continue
      }
      set strap [expr { int(floor(($x - $strap_x0) / $strap_pitch)) }]
      if { $strap % $strap_step == 0 } {
        incr kept
      } else {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Band rail via stacks: $removed shapes removed and $kept kept under the centre keep-out"
if { $kept == 0 } {
  utl::error FLW 721 "No rail via is left under the centre keep-out"
}
