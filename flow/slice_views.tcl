source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# VIEW CONSTRAINTS
# The driving cells are left out, since the model would count the clock
# port's driver into every arc and hide hold at the top.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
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
estimate_parasitics -placement

# VIEWS
# The model includes the clock's source latency, which the top sets itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l1d_slice $::env(VIEW)
if { [env_var_exists_and_non_empty ABSTRACT] } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
