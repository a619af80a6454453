# FLAT TIMING ACROSS BOTH LEVELS
# The top and its eight slices are timed as one netlist, each slice with its
# own extracted parasitics, in one mode and one corner a session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gairdner_l1d

read_spef $::env(FLAT_TOP_SPEF)
foreach slice [get_cells -filter "ref_name == l1d_slice" *] {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, read with the clock tree built so that
# port budgets count from the mean clock arrival. The memories inside the
# slices keep the derate that the slice's constraints give their typical view.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

# REPORTS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_parasitic_annotation -report_unannotated
puts [format "Flat timing %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup $setup_tns $hold $hold_tns]

# CLOCK ARRIVALS
# The port budgets of both levels count from the mean clock arrival at their
# own registers, so the two means must agree to within the 30 ps that the
# clock check allows registers at a level.
foreach level {top slices} {
  set count($level) 0
  set sum($level) 0.0
  set low($level) 1e30
  set high($level) -1e30
}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if { [get_property $cell is_macro] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    continue
  }
  set level [expr { [string match u_slice*/* [get_full_name $cell]] ? "slices" : "top" }]
  incr count($level)
  set sum($level) [expr { $sum($level) + $arrival }]
  set low($level) [expr { min($low($level), $arrival) }]
  set high($level) [expr { max($high($level), $arrival) }]
}
if { $count(top) == 0 || $count(slices) == 0 } {
  utl::error FLW 732 "No clock arrivals at the registers of one level"
}
foreach level {top slices} {
  set mean($level) [expr { $sum($level) / $count($level) }]
}
set apart [expr { $mean(slices) - $mean(top) }]
puts [format "Clock arrival %s %s: top %.1f ps (%.1f to %.1f, %d registers), slices %.1f ps (%.1f to %.1f, %d registers), %.1f ps apart" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $mean(top) $low(top) $high(top) $count(top) \
  $mean(slices) $low(slices) $high(slices) $count(slices) $apart]

# The slices' own insertion delay, from their clock pins to their registers.
set pins [get_pins u_slice*/clk]
set pin_sum 0.0
foreach pin $pins {
  set pin_sum [expr { $pin_sum + [get_property $pin arrival_max_rise] }]
}
set pin_mean [expr { $pin_sum / [llength $pins] }]
puts [format "Clock arrival %s %s: slice pins %.1f ps, slices' insertion %.1f ps" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $pin_mean [expr { $mean(slices) - $pin_mean }]]
report_clock_skew -setup
report_clock_skew -hold

# VERDICT
# Both setup and hold must hold at every corner, and the levels' clocks agree.
if { abs($apart) > 30 } {
  utl::error FLW 733 "The levels' mean clock arrivals lie [format %.1f $apart] ps apart in mode $::env(FLAT_MODE) at the $::env(FLAT_CORNER) corner"
}
if { $setup < 0 || $hold < 0 } {
  utl::error FLW 731 "Flat timing fails in mode $::env(FLAT_MODE) at the $::env(FLAT_CORNER) corner"
}
