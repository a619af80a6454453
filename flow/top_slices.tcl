# SLICE ROW
# Slices go west to east in the order that puts lane j's two slices, j and
# j+4, side by side, and the four even columns west of the centre. Each
# aligner then merges the even columns in the west half and the odd ones in
# the east half. The pitch is a multiple of the M5 track pitch, so that every
# slice pin lies on a track of the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SLICE_ORIGIN) x y
foreach index $::env(SLICE_ORDER) {
  set name "u_slice$index"
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr { $x + $::env(SLICE_PITCH) }]
}

# CENTRE KEEP-OUT
# A soft blockage keeps the global placer's logic out of the lowest rows of
# the north band about the centre. The broadcasts, the store lanes and the
# load columns all run east and west along the slices' north edges there, and
# logic placed among them left global routing short of tracks.
lassign $::env(CENTRE_KEEPOUT) width height
set slice [[ord::get_db] findMaster l1d_slice]
set row_top [expr { $y + double([$slice getHeight]) / $dbu }]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set keepout [odb::dbBlockage_create $block [expr { round(($centre - $width / 2.0) * $dbu) }] \
  [expr { round($row_top * $dbu) }] [expr { round(($centre + $width / 2.0) * $dbu) }] \
  [expr { round(($row_top + $height) * $dbu) }]]
$keepout setSoft
