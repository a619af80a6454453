# CLOCK TREE
# The tree builder's own tree from the west port, balanced against the slice
# views' insertion delay. Its skew is bounded, since the builder otherwise
# spends skew on timing and left the eviction registers behind their gates
# 90 ps after the mean, which broke the port paths at sign-off's 30 ps.
export CTS_ARGS = -sink_clustering_enable -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/gairdner_l1d.sdc
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/routed_repair.tcl
export SKIP_REPORT_METRICS = 1

# FINAL DATABASE
# The slices' own layouts are merged into the top's GDS.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
