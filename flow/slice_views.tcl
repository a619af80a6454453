source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# VIEW CONSTRAINTS
# The driving cells are left out, since the model would count the clock
# port's driver into every arc and hide hold at the top.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc $::env(OBJECTS_DIR)/views.sdc
set copy [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match *set_driving_cell* $line] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed slice takes the parasitics that its final report extracted, and
# its clock tree is propagated. A placed one has no tree and is estimated from
# its placement.
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# VIEWS
# The model includes the clock's source latency, which the top sets itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l1d_slice $::env(VIEW)
if { [env_var_exists_and_non_empty ABSTRACT] } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
