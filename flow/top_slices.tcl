# SLICE ROW
# Slices go west to east in the order that puts lane j's two slices, j and
# j+4, side by side. The pitch is a multiple of the M5 track pitch, so that
# every slice pin lies on a track of the top.
lassign $::env(SLICE_ORIGIN) x y
foreach index $::env(SLICE_ORDER) {
  set name "u_slice$index"
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  set x [expr { $x + $::env(SLICE_PITCH) }]
}
