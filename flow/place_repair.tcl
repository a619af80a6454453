# Setup repair runs on the global placement, before the legalizer, so that
# detailed placement and its report include it. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
