# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/gairdner_l1d.sdc
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1

# FINAL DATABASE
# The slices' own layouts are merged into the top's GDS.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
