source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source_step_tcl PRE GLOBAL_ROUTE

# TRIAL ROUTE
# The placed design is routed as the routing stage will route it, with its
# layers, adjustments and arguments, and the route is kept even where it
# overflows so that the report lists every congested edge.
set report $::env(REPORTS_DIR)/global_route_check.rpt
global_route -congestion_report_file $report -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)

# OVERFLOW
# Each entry of the report is a congested gcell edge, its layers taken together.
set edges 0
set overflow 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if { [regexp {congestion:(\d+)} $line -> tracks] } {
    incr edges
    incr overflow $tracks
  }
}
close $file
if { $overflow > 0 } {
  puts "Global route overflow: $overflow tracks on $edges gcell edges, listed in $report"
  exit 1
}
puts "Global route overflow: none"
