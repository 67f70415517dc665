# clock tree
# timing repair waits for the hook, which first reads the constraints again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS = -max_skew 60 -max_slew 36 -sink_clustering_size 24 -sink_clustering_max_diameter 30 -apply_ndr half
export CLOCK_LAYERS_TCL = $(KIT_CLOCK_LAYERS_TCL)
export CONSTRAINTS_SDC = $(SDC_FILE)

# the macros clock 20 ps ahead of the registers around them, inside the skew limit
export MACRO_CLOCK_LEAD = 20

# timing repair
# the fast corner reads hold a few ps better in the flow than in sign-off
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# the netlist is made for the clock, so repair keeps its logic and the equivalence check stays short
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/stage_report.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/stage_report.tcl
