PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = mre_slice
export DESIGN_NICKNAME = mre_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/mre_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mre_slice_func.sdc

# libraries
# the kit script lists its aged slow views and the fast views in kit.mk. The RVT buffers are read
# only for the port driver that the constraints name, and stay out of the layout (flow.mk).
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export KIT_DIR ?= $(PROJECT_DIR)/build/kit
include $(KIT_DIR)/kit.mk
PORT_DRIVER_SLOW = $(filter %INVBUF_RVT_SS_aged.lib.gz,$(KIT_SS_AGED_RVT_LIBS))
PORT_DRIVER_FAST = $(filter %INVBUF_RVT_FF_nldm_220122.lib.gz,$(KIT_FF_RVT_LIBS))

export CORNERS = SS_aged FF
export SS_AGED_LIB_FILES = $(KIT_SS_AGED_LVT_LIBS) $(KIT_SS_AGED_SLVT_LIBS) $(PORT_DRIVER_SLOW) $(KIT_MACRO_LIBS)
export FF_LIB_FILES = $(KIT_FF_LVT_LIBS) $(KIT_FF_SLVT_LIBS) $(PORT_DRIVER_FAST) $(KIT_MACRO_LIBS)
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS)
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS)

# floorplan
export DIE_AREA = 0 0 255.312 170.91
export CORE_AREA = 1.08 1.08 254.232 169.83
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_trim.tcl

# placement
# timing-driven placement weights nets only: the buffers that it would keep are bought on a
# rough placement, and repair after it buffers what the limits need
export GPL_KEEP_OVERFLOW = 0
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/density.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

include $(FLOW_DIR)/config_back.mk
