# the 900 MHz base of release 1.4: the layout settings of release 1.0, with spare cells created
# after the scan chains are stitched
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch_spares.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARES_TCL = $(FLOW_DIR)/spares.tcl

# the register block's request, state and event registers, which a change of the register map or a
# new status bit reads, are SDFHx3 (and stay LVT in the swap stage): as SDFHx1 their outputs stood at
# 50 to 60 ps, and a tap of 6 um took them over 82.8 ps (run eco2-t9)
export SCAN_STRONG = registers.address* registers.write* registers.state* registers.reject* registers.event_*
