# the 1 GHz base of release 1.4: the grade's layout settings, with spare cells created after the
# scan chains are stitched
include $(dir $(lastword $(MAKEFILE_LIST)))../grade1g/config.mk

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch_spares.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARES_TCL = $(FLOW_DIR)/spares.tcl

# the register block's request, state and event registers, which a change of the register map or a
# new status bit reads, are SDFHx3 (and stay LVT in the swap stage): as SDFHx1 their outputs stood at
# 50 to 60 ps, and a tap of 6 um took them over 82.8 ps (run eco2-t9)
export SCAN_STRONG = registers.address* registers.write* registers.state* registers.reject* registers.event_*

# repair after the tree aims 20 ps past zero: ECO 2 taps the event registers that start the counter
# paths, which the grade's first base left at 13 ps on the router's extraction (run sp1g-s4)
export SETUP_SLACK_MARGIN = 20
