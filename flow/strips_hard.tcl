set block [ord::get_db_block]

set strips {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] == "NULL" } {
    set box [$blockage getBBox]
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set taps [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# HARD COPIES
# The legalizer does not see soft blockages, so hard copies keep the hold
# buffer strips clear while cells are legalized, and go again after. They are
# cut row by row around the taps, which must not lie under a hard blockage.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y0 [$row_box yMin]
  set y1 [$row_box yMax]
  foreach strip $strips {
    lassign $strip x0 strip_y0 x1 strip_y1
    if { $y0 < $strip_y0 || $y1 > $strip_y1 } {
      continue
    }
    set x0 [expr { max($x0, [$row_box xMin]) }]
    set x1 [expr { min($x1, [$row_box xMax]) }]
    set taken {}
    if { [dict exists $taps $y0] } {
      set taken [lsort -integer -index 0 [dict get $taps $y0]]
    }
    foreach span [concat $taken [list [list $x1 $x1]]] {
      lassign $span from to
      if { $from > $x0 && $x0 < $x1 } {
        set copy [odb::dbBlockage_create $block $x0 $y0 [expr { min($from, $x1) }] $y1]
        odb::dbIntProperty_create $copy hold_strip 1
      }
      set x0 [expr { max($x0, $to) }]
    }
  }
}
