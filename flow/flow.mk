FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_NETLIST ?= $(FLOW_PROJECT)/build/synth/mre_slice.v

# the netlist named by its full path is the synthesis target, so a changed RTL reaches the flow
$(FLOW_NETLIST): $(SYNTH_DIR)/$(TOP).v ;
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/mre_slice_func.sdc
# the layout settings; a speed grade names its own, which start from these
FLOW_CONFIG ?= $(FLOW_PROJECT)/flow/config.mk
PICTURE_TOOL ?= openroad
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mre_slice/$(FLOW_VARIANT)
ORFS_MAKE = cd $(ORFS_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
ROUTER_RUN = $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit

.PHONY: flow_router floorplan place groute picture check_floorplan check_floorplan_bad check_floorplan_include_bad flow_clean

flow_router:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE names no router; include the tools settings"; exit 1; }

# the stock flow is told that its netlist is old (-o), so a new one clears every later stage by hand
$(ORFS_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/[2-6]_*
	cp $(FLOW_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: flow_router $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) floorplan
	FLOW_STAGE=floorplan FLOW_RESULTS=$(ORFS_RESULTS) FLOW_BUILD=$(FLOW_BUILD) \
	  $(ROUTER_RUN) $(FLOW_PROJECT)/flow/save_stage.tcl

place: floorplan
	$(ORFS_MAKE) place
	FLOW_STAGE=place FLOW_RESULTS=$(ORFS_RESULTS) FLOW_BUILD=$(FLOW_BUILD) \
	  $(ROUTER_RUN) $(FLOW_PROJECT)/flow/save_stage.tcl

groute: place
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/groute.tcl RUN_LOG_NAME_STEM=5_groute FLOW_BUILD=$(FLOW_BUILD)

CHECK_FLOORPLAN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(ROUTER_RUN) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# the placed layout against its own flow configuration (a grade's or a base's includes the 900 MHz one)
check_floorplan: flow_router
	CHECK_DEF=$(FLOW_BUILD)/mre_slice_place.def CHECK_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)|failed' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# the check must fail on a layout with known faults, and name each of them
FLOOR_CASE = $(FLOW_PROJECT)/tests/cases/floorplan_bad
check_floorplan_bad: flow_router
	mkdir -p $(FLOW_BUILD)
	CHECK_DEF=$(FLOOR_CASE)/layout.def CHECK_CONFIG=$(FLOOR_CASE)/flow.mk $(CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -q "^$$line" $(FLOW_BUILD)/check_floorplan_bad.log || { echo "not reported: $$line"; exit 1; }; done \
	  < $(FLOOR_CASE)/expected.txt
	@echo "check_floorplan fails on $(FLOOR_CASE) as expected"

# the settings come through an include: the included file sets the top routing layer to M9, which the
# check must read and fail on the placed layout
FLOOR_INCLUDE_CASE = $(FLOW_PROJECT)/tests/cases/floorplan_include_bad
check_floorplan_include_bad: flow_router
	CHECK_DEF=$(FLOW_BUILD)/mre_slice_place.def CHECK_CONFIG=$(FLOOR_INCLUDE_CASE)/flow.mk $(CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/check_floorplan_include_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -q "^$$line" $(FLOW_BUILD)/check_floorplan_include_bad.log || { echo "not reported: $$line"; exit 1; }; done \
	  < $(FLOOR_INCLUDE_CASE)/expected.txt
	@echo "check_floorplan fails on $(FLOOR_INCLUDE_CASE) as expected"

picture:
	FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_PROJECT)/flow/picture.tcl
	python3 $(FLOW_PROJECT)/flow/congestion_map.py $(FLOW_BUILD)/mre_slice_groute.def $(FLOW_BUILD)/mre_slice_congestion.rpt \
	  $(FLOW_BUILD)/mre_slice_congestion.png \
	  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

flow_clean:
	rm -rf $(FLOW_BUILD)

# placed netlist, for the equivalence check against the RTL
place_netlist: place
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $(FLOW_BUILD)/mre_slice_place.odb $(FLOW_BUILD)/mre_slice_place.v \
	  | $(ROUTER_RUN) /dev/stdin > $(FLOW_BUILD)/place_netlist.log 2>&1 || { tail -20 $(FLOW_BUILD)/place_netlist.log; exit 1; }

# placed design against its constraints, macro rules and supplies, at the aged slow corner
CHECK_FLOW = KIT_DIR=$(FLOW_PROJECT)/build/kit PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(ROUTER_RUN) $(FLOW_PROJECT)/scripts/check_flow.tcl

check_flow: flow_router
	CHECK_DEF=$(FLOW_BUILD)/mre_slice_place.def CHECK_SDC=$(FLOW_SDC) $(CHECK_FLOW) > $(FLOW_BUILD)/check_flow.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|failed$$' $(FLOW_BUILD)/check_flow.log; \
	  test $$status -eq 0 && grep -qx '0 failed' $(FLOW_BUILD)/check_flow.log

# the check must fail on a small layout and constraints with known faults, and name each of them
FLOW_CASE = $(FLOW_PROJECT)/tests/cases/check_flow_bad
check_flow_bad: flow_router
	mkdir -p $(FLOW_BUILD)
	CHECK_DEF=$(FLOW_CASE)/layout.def CHECK_SDC=$(FLOW_CASE)/constraints.sdc $(CHECK_FLOW) \
	  > $(FLOW_BUILD)/check_flow_bad.log 2>&1; test $$? -eq 1
	while IFS= read -r line; do \
	  awk -v want="$$line" 'index($$0, want) == 1 { found = 1 } END { exit !found }' $(FLOW_BUILD)/check_flow_bad.log \
	    || { echo "not reported: $$line"; exit 1; }; \
	done < $(FLOW_CASE)/expected.txt
	@echo "check_flow fails on $(FLOW_CASE) as expected"

.PHONY: place_netlist check_flow check_flow_bad
