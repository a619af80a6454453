source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source_step_tcl PRE GLOBAL_ROUTE

# TRIAL ROUTE
# The placed design is routed as the routing stage will route it, with its
# layers, adjustments and arguments, and the route is kept even where it
# overflows so that the report lists every congested edge.
set report $::env(REPORTS_DIR)/global_route_check.rpt
file delete -force $report
utl::teeStringBegin
global_route -congestion_report_file $report -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
set output [utl::teeStringEnd]

# OVERFLOW
# The router's final table gives the total. It writes no congestion report
# when no edge is over, so the report only lists the edges, and its entries
# (each a congested gcell edge, its layers taken together) must add up to the
# same total.
set overflow ""
set table 0
foreach line [split $output "\n"] {
  if { [string match "*Final congestion report*" $line] } {
    set table 1
  } elseif { $table && [regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+ */ *\d+ */ *(\d+)\s*$} $line -> overflow] } {
    break
  }
}
if { $overflow eq "" } {
  utl::error FLW 750 "No total in the router's final congestion table"
}
set edges 0
set listed 0
if { [file exists $report] } {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {congestion:(\d+)} $line -> tracks] } {
      incr edges
      incr listed $tracks
    }
  }
  close $file
}
if { $listed != $overflow } {
  utl::error FLW 751 "The router's table gives $overflow tracks over, its report lists $listed"
}
if { $overflow > 0 } {
  puts "Global route overflow: $overflow tracks on $edges gcell edges, listed in $report"
  exit 1
}
puts "Global route overflow: none"
