# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
