# ECO 1 on the routed release 1.0: sources, synthesis, the layout stage and its sign-off.
# The released rtl/ and tb/ are never edited; the patches apply to a copy under build/eco1.

ECO1_DIR = $(BUILD)/eco1
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_DESIGN = eco/mre_slice_eco1.json
ECO1_SOURCES = $(ECO1_DIR)/sources.done

.PHONY: eco1_sources

eco1_sources: $(ECO1_SOURCES)

$(ECO1_SOURCES): $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	rm -f $(ECO1_DIR)/tb/pending
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# the patched RTL synthesized, which the ECO's layout is proved against, is eco1_synth in the tools'
# make include

# the layout stage: a variant of the stock flow's work folder that starts from the routed 1.0 database
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_RESULTS = $(ORFS_WORK)/results/asap7/mre_slice/eco1
ECO1_ORFS = cd $(ORFS_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=eco1 \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC)

.PHONY: eco1

eco1: final $(ECO1_FLOW)/mre_slice_eco1.def

$(ECO1_FLOW)/mre_slice_eco1.def: $(FLOW_BUILD)/mre_slice_final.def flow/eco1.tcl tools/eco_route.tcl
	rm -rf $(ECO1_RESULTS) $(ORFS_WORK)/logs/asap7/mre_slice/eco1 $(ORFS_WORK)/reports/asap7/mre_slice/eco1 $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS) $(ECO1_FLOW)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco1_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco1_start.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 ECO1_FLOW=$(abspath $(ECO1_FLOW)) \
	  ECO_ROUTE_TCL=$(FLOW_PROJECT)/tools/eco_route.tcl
	$(ECO1_ORFS) do-finish do-gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FLOW)/mre_slice_eco1.odb
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FLOW)/mre_slice_eco1.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FLOW)/mre_slice_eco1.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FLOW)/mre_slice_eco1.sdc
	cp $(ECO1_RESULTS)/6_final.def $@

# the own checks and the hand-off views of the ECO's layout, in folders of their own
ECO1_OWN = OWN_FINAL=$(ECO1_FLOW)/mre_slice_eco1 OWN_BUILD=$(ECO1_DIR)/own OWN_RTL=$(ECO1_DIR)/rtl OWN_TB=$(ECO1_DIR)/tb

.PHONY: eco1_own_checks eco1_views eco1_worst_paths

eco1_own_checks:
	$(MAKE) --no-print-directory own_checks $(ECO1_OWN)

eco1_worst_paths:
	$(MAKE) --no-print-directory worst_paths $(ECO1_OWN)

eco1_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(ECO1_FLOW))/mre_slice_eco1 VIEWS_DIR=$(ECO1_DIR)/views

# the worst setup and hold paths into the registers that the ECO touched, through its cells and overall,
# in func at the slow and fast corners, on the 1.0 layout and on the ECO's, each with its own extraction
ECO1_TOUCHED = $(ECO1_DIR)/touched
touched_run = OWN_MODE=func OWN_CORNER=$(2) OWN_LIBS="$(OWN_CORNER_LIBS_$(2)) $(call kit_list,KIT_MACRO_LIBS)" \
	OWN_DEF=$(3).def OWN_SPEF=$(4) OWN_SDC=constraints/mre_slice_func.sdc TOUCHED_LIST=$(ECO1_TOUCHED)/endpoints.txt \
	TOUCHED_START_DEF=$(5) $(OWN_RUN) scripts/touched_paths.tcl > $(ECO1_TOUCHED)/$(1)_$(2).log 2>&1 \
	|| { tail -5 $(ECO1_TOUCHED)/$(1)_$(2).log; exit 1; }; \
	echo "== $(1) at $(2)"; grep -E '^(touched|not in|worst)' $(ECO1_TOUCHED)/$(1)_$(2).log;

.PHONY: eco1_touched_paths

eco1_touched_paths:
	$(MAKE) --no-print-directory build/own/mre_slice_final.spef
	$(MAKE) --no-print-directory $(ECO1_DIR)/own/mre_slice_final.spef $(ECO1_OWN)
	@mkdir -p $(ECO1_TOUCHED)
	@$(foreach corner,SS_aged FF,\
	  $(call touched_run,eco1,$(corner),$(ECO1_FLOW)/mre_slice_eco1,$(ECO1_DIR)/own/mre_slice_final.spef,$(FLOW_BUILD)/mre_slice_final.def) \
	  $(call touched_run,r1.0,$(corner),$(FLOW_BUILD)/mre_slice_final,build/own/mre_slice_final.spef,))

# function checks of the patched copy, beside those of 1.0
ECO1_SIGNOFF_CONFIG = signoff/mre_slice_eco1.toml
ECO1_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-eco1-function

ci-eco1-function: kit eco1_sources
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(ECO1_CI_CHECKS) --out build/signoff/ci_eco1_function

# the whole block's placement density and the register block's cells, with the ECO's cells outlined, for doc/
.PHONY: eco1_picture

eco1_picture:
	test -f $(ECO1_FLOW)/mre_slice_eco1.def || { echo "no ECO layout: make eco1 first"; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(ECO1_FLOW)/mre_slice_eco1.def PICTURE_WIDTH=640 \
	  PICTURE_START_DEF=$(FLOW_BUILD)/mre_slice_final.def \
	  PICTURE_PNG=$(CURDIR)/doc/layout_eco1.png PICTURE_ZOOM_PNG=$(CURDIR)/doc/layout_eco1_cells.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_eco1.tcl \
	  > $(ECO1_FLOW)/layout_picture.log 2>&1 || { tail -20 $(ECO1_FLOW)/layout_picture.log; exit 1; }
	$(foreach png,doc/layout_eco1.png doc/layout_eco1_cells.png,\
	  $(or $(PYTHON_EXE),python3) flow/picture_mark.py $(png) $(png).boxes && rm -f $(png).boxes &&) true
