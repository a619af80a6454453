source $::env(SCRIPTS_DIR)/util.tcl

# CORNERS
# Hold is repaired at the fast corner and setup checked at the slow one. The
# memory has a typical view only, which both corners read, and the SDC derates
# its arcs.
define_corners slow fast
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories [get_cells -filter "ref_name == fakeregfile_128x64"]
set memory_inputs {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if { ![string match *clk [get_property $pin name]] } {
    lappend memory_inputs $pin
  }
}
set read_address [get_pins -of_objects $memories -filter "name =~ raddr_in*"]

# PIN SLACKS
proc pins_worst_slack { pins property } {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc count_below { pins property limit } {
  set count 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack ne "" && $slack < $limit } {
      incr count
    }
  }
  return $count
}

# BEFORE
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}
set hold_before [sta::worst_slack -min]
set memory_hold_before [pins_worst_slack $memory_inputs slack_min]
set margin 0
if { [env_var_exists_and_non_empty HOLD_SLACK_MARGIN] } {
  set margin $::env(HOLD_SLACK_MARGIN)
}
set memory_short [count_below $memory_inputs slack_min $margin]
set setup_before [sta::worst_slack -max]
set address_before [pins_worst_slack $read_address slack_max]

# HOLD REPAIR
# Only the platform's hold buffer is offered, as the strips were sized for it.
# A margin stands in for the skew of the clock tree to come.
set hold_buffer [lindex $::env(HOLD_BUF_CELL) 0]
foreach master [get_lib_cells */BUF*] {
  if { [get_property $master name] ne $hold_buffer } {
    set_dont_use $master
  }
}
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement

# ADDED CELLS
# A new cell counts toward the memories when it lies in the fan-in of a memory
# input, back to the registers.
estimate_parasitics -placement
set on_memory {}
set seen {}
set nets {}
foreach pin $memory_inputs {
  lappend nets [[sta::sta_to_db_pin $pin] getNet]
}
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] } {
      continue
    }
    if { ![dict exists $before_cells [$driver getName]] } {
      dict set on_memory [$driver getName] 1
    }
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] } {
        lappend nets [$input getNet]
      }
    }
  }
}

set strips {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] == "NULL" } {
    lappend strips [$blockage getBBox]
  }
}
set added 0
set added_area 0.0
set memory_area 0.0
set strip_cells 0
set strip_area 0.0
foreach inst [$block getInsts] {
  if { [dict exists $before_cells [$inst getName]] } {
    continue
  }
  incr added
  set box [$inst getBBox]
  set area [expr { double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
  set added_area [expr { $added_area + $area }]
  if { [dict exists $on_memory [$inst getName]] } {
    set memory_area [expr { $memory_area + $area }]
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach strip $strips {
    if { $x >= [$strip xMin] && $x <= [$strip xMax] && $y >= [$strip yMin] && $y <= [$strip yMax] } {
      incr strip_cells
      set strip_area [expr { $strip_area + $area }]
      break
    }
  }
}
set strips_total 0.0
foreach strip $strips {
  set strips_total [expr { $strips_total + double([$strip getDX]) * [$strip getDY] / $dbu / $dbu }]
}

# AFTER
set hold_after [sta::worst_slack -min]
set memory_hold_after [pins_worst_slack $memory_inputs slack_min]
set setup_after [sta::worst_slack -max]
set address_after [pins_worst_slack $read_address slack_max]

# SUMMARY
# Slacks are in the libraries' time unit.
puts "Hold trial: margin $margin, memory inputs [llength $memory_inputs], under the margin before repair $memory_short"
puts [format "Hold trial: worst hold slack, fast corner: %.1f before, %.1f after" $hold_before $hold_after]
puts [format "Hold trial: worst hold slack at memory inputs: %.1f before, %.1f after" \
  $memory_hold_before $memory_hold_after]
puts [format "Hold trial: cells added %d (%.1f um2), %d of them (%.1f um2) before memory inputs" \
  $added $added_area [dict size $on_memory] $memory_area]
puts [format "Hold trial: added cells in the strips %d, %.1f of %.1f um2 (%.0f%%)" \
  $strip_cells $strip_area $strips_total [expr { 100 * $strip_area / $strips_total }]]
puts [format "Hold trial: worst setup slack, slow corner: %.1f before, %.1f after" $setup_before $setup_after]
puts [format "Hold trial: worst setup slack at the read address, slow corner: %.1f before, %.1f after" \
  $address_before $address_after]
report_checks -path_delay max -corner slow -to $read_address -format full_clock_expanded
report_checks -path_delay min -corner fast -to $memory_inputs

write_db $::env(HOLD_TRIAL_ODB)
