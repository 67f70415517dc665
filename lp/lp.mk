# Release 1.3, standby power recovered on both grades. mre_slice_lp is the routed release 1.1 with
# threshold flavours swapped under the setup guard. mre_slice_1g_lp is the 1 GHz grade built anew in
# the same slot from ECO 1's RTL with the bank-input patch of lp/lp_rtl.patch, then swapped the same way.
# The released layouts and their stages are read, never changed.

LP_DIR = $(BUILD)/lp
LP_TABLE = $(LP_DIR)/vt_table.txt
LP_SLEW_PS = 82.8
LP_MARGIN_PS = 8
LP_FREE_PS = 150
LP_BATCH = 1000
# slack that a path under the guard may lose through its clocks; release 1.3's stages allow none
LP_CLOCK_LOSS_PS = 0
# registers that keep their flavour, by name; release 1.3's stages name none
LP_KEEP =

# guards: 5% of the period
LP_GUARD_PS_900 = 55.6
LP_GUARD_PS_1G = 50.0

# leakage and delay of each cell at the slow corner, which rank the swaps
$(LP_TABLE): scripts/vt_table.py $(KIT_DIR)/kit.mk
	mkdir -p $(LP_DIR)
	$(PYTHON) scripts/vt_table.py $@ $(call kit_list,KIT_SS_AGED_LIBS)

# power of the idle and workload runs at SS_aged split by class, flavour and unit, and a dry run of
# the swaps on the design as it stands, or on a swapped layout its swaps by unit: $(1) name, $(2) layout
# without suffix, $(3) own folder, $(4) functional constraints, $(5) guard, $(6) swap list
breakdown_run = mkdir -p $(LP_DIR)/breakdown; \
	for file in $(3)/mre_slice_final.spef $(3)/power/idle.vcd $(3)/power/workload.vcd; do \
	  test -f $$file || { echo "$$file is missing: run the layout's own checks first"; exit 1; }; done; \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OWN_CORNER=SS_aged OWN_DEF=$(2).def OWN_SPEF=$(3)/mre_slice_final.spef \
	OWN_SDC=$(4) OWN_LIBS="$(OWN_CORNER_LIBS_SS_aged) $(call kit_list,KIT_MACRO_LIBS)" OWN_VCD_SCOPE=mre_slice_tb/dut \
	OWN_IDLE_VCD=$(3)/power/idle.vcd OWN_WORKLOAD_VCD=$(3)/power/workload.vcd OWN_DRY_RUN=$(if $(6),0,1) OWN_GUARD_PS=$(5) OWN_MARGIN_PS=$(LP_MARGIN_PS) \
	OWN_SLEW_PS=$(LP_SLEW_PS) OWN_FREE_PS=$(LP_FREE_PS) OWN_BATCH=$(LP_BATCH) OWN_VT_TABLE=$(LP_TABLE) OWN_SWAP_LIST=$(6) \
	$(ROUTER_RUN) scripts/power_breakdown.tcl > $(LP_DIR)/breakdown/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|dry run|PASS|FAIL|error|\[INFO FLW)' $(LP_DIR)/breakdown/$(1).log; exit $$status

.PHONY: lp_breakdown_eco1 lp_breakdown_1g

# the own checks' extraction and activity dumps of each layout come first (eco1_own_checks, grade1g_own_checks)
lp_breakdown_eco1: $(LP_TABLE)
	@$(call breakdown_run,eco1,$(ECO1_FLOW)/mre_slice_eco1,$(ECO1_DIR)/own,constraints/mre_slice_func.sdc,$(LP_GUARD_PS_900))

lp_breakdown_1g: $(LP_TABLE)
	@$(call breakdown_run,1g,$(GRADE1G_FLOW)/$(TOP)_final,$(GRADE1G_DIR)/own,$(GRADE1G_SDC),$(LP_GUARD_PS_1G))

# the 1 GHz grade's new layout: ECO 1's patched copy of the RTL with the bank-input patch, through
# every stage of the grade with its settings, in build/1g_lp
LP1G_DIR = $(BUILD)/1g_lp
LP1G_PATCHES = lp/lp_rtl.patch
LP1G_SOURCES = $(LP1G_DIR)/sources.done
LP1G_RTL_FILES = $(patsubst rtl/%,$(LP1G_DIR)/rtl/%,$(RTL_FILES))
LP1G_FLOW = $(abspath $(LP1G_DIR))/flow
LP1G_VARS = SYNTH_DIR=$(LP1G_DIR)/synth RTL_FILES="$(LP1G_RTL_FILES)" SYNTH_SDC=$(GRADE1G_SDC) \
  FLOW_BUILD=$(LP1G_FLOW) FLOW_NETLIST=$(abspath $(LP1G_DIR))/synth/$(TOP).v \
  FLOW_SDC=$(abspath $(GRADE1G_SDC)) FLOW_CONFIG=$(abspath $(GRADE1G_CONFIG)) \
  OWN_FINAL=$(LP1G_FLOW)/$(TOP)_final OWN_BUILD=$(LP1G_DIR)/layout_own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(LP1G_DIR)/rtl OWN_TB=$(GRADE1G_DIR)/tb

.PHONY: lp1g_sources

lp1g_sources: $(LP1G_SOURCES)

$(LP1G_SOURCES): $(ECO1_SOURCES) $(LP1G_PATCHES)
	rm -rf $(LP1G_DIR)/rtl
	mkdir -p $(LP1G_DIR)
	cp -r $(ECO1_DIR)/rtl $(LP1G_DIR)/
	for patch in $(LP1G_PATCHES); do \
	  patch -d $(LP1G_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

LP1G_STAGES = synth floorplan place groute cts route_global route final check_flow check_floorplan equiv-place placed_paths
LP1G_TARGETS = $(addprefix lp1g_,$(LP1G_STAGES))

.PHONY: $(LP1G_TARGETS)

$(LP1G_TARGETS): lp1g_%: lp1g_sources grade1g_sources
	$(MAKE) --no-print-directory $* $(LP1G_VARS)

# standby of the new layout before its swaps, with its extraction and activity dumps, and its breakdown
.PHONY: lp1g_layout_power lp_breakdown_1g_layout lp1g_layout_worst_paths

lp1g_layout_power: lp1g_sources grade1g_sources
	$(MAKE) --no-print-directory own_gating_power $(LP1G_VARS)

lp1g_layout_worst_paths:
	$(MAKE) --no-print-directory worst_paths $(LP1G_VARS)

lp_breakdown_1g_layout: $(LP_TABLE)
	@$(call breakdown_run,1g_layout,$(LP1G_FLOW)/$(TOP)_final,$(LP1G_DIR)/layout_own,$(GRADE1G_SDC),$(LP_GUARD_PS_1G))

# both layouts after their swaps, from their own checks' extraction and activity
.PHONY: lp_breakdown_lp lp_breakdown_1g_lp

lp_breakdown_lp: $(LP_TABLE)
	@$(call breakdown_run,lp,$(LP_FLOW)/mre_slice_lp,$(LP_DIR)/own,constraints/mre_slice_func.sdc,$(LP_GUARD_PS_900),$(LP_FLOW)/mre_slice_lp_swaps.txt)

lp_breakdown_1g_lp: $(LP_TABLE)
	@$(call breakdown_run,1g_lp,$(LP1G_SWAP)/mre_slice_1g_lp,$(LP1G_DIR)/own,$(GRADE1G_SDC),$(LP_GUARD_PS_1G),$(LP1G_SWAP)/mre_slice_1g_lp_swaps.txt)

# the swap plan of a routed design, by the router on the start's extraction with one corner loaded, as
# the sign-off times it: $(1) mode, $(2) folder, $(3) start without suffix, $(4) constraints, $(5) guard,
# $(6) list read, $(7) list written
swap_plan = SWAP_MODE=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OWN_DEF=$(3).def SWAP_SPEF=$(2)/plan/start.spef \
	SWAP_LIBS="$(OWN_CORNER_LIBS_SS_aged) $(call kit_list,KIT_MACRO_LIBS)" SWAP_SDC=$(4) SWAP_GUARD_PS=$(5) SWAP_MARGIN_PS=$(LP_MARGIN_PS) \
	SWAP_SLEW_PS=$$(LP_SLEW_PS) SWAP_FREE_PS=$(LP_FREE_PS) SWAP_BATCH=$(LP_BATCH) SWAP_TABLE=$(LP_TABLE) \
	SWAP_CLOCK_LOSS_PS=$$(LP_CLOCK_LOSS_PS) SWAP_KEEP="$$(LP_KEEP)" SWAP_PLAN=$(6) SWAP_OUT=$(7) $(ROUTER_RUN) flow/vt_swap_plan.tcl > $(2)/plan/$(1).log 2>&1 \
	&& test "$$$$(tail -1 $(2)/plan/$(1).log)" = PASS || { tail -20 $(2)/plan/$(1).log; exit 1; }; \
	grep -E '^(swap plan|lost slack|\[INFO FLW)' $(2)/plan/$(1).log

# the swap stage, on a copy of a routed database in a work folder of its own: $(1) configuration name,
# $(2) folder, $(3) start without suffix, $(4) netlist of the start's synthesis, $(5) functional
# constraints, $(6) layout settings, $(7) guard, $(8) ceiling on changed cells
define swap_stage
$(2)/$(1).def: $(3).odb $(3).def $(3).sdc $(LP_TABLE) flow/vt_swap.tcl flow/vt_swap_plan.tcl flow/vt_swap_guard.tcl \
  scripts/extract_spef.tcl $(6)
	rm -rf $(2)/orfs $(2)/plan $(2)/$(1).*
	mkdir -p $(2)/plan $(2)/orfs/results/asap7/$(TOP)/swap
	OWN_DEF=$(3).def OWN_SPEF=$(2)/plan/start.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(ROUTER_RUN) \
	  scripts/extract_spef.tcl > $(2)/plan/extract.log 2>&1 || { tail -20 $(2)/plan/extract.log; exit 1; }
	$(call swap_plan,func,$(2),$(3),$(5),$(7),,$(2)/plan/func.txt)
	$(call swap_plan,shift,$(2),$(3),constraints/$(TOP)_shift.sdc,$(7),$(2)/plan/func.txt,$(2)/$(1)_swaps.txt)
	cp $(3).odb $(2)/orfs/results/asap7/$(TOP)/swap/5_swap_start.odb
	cp $(3).sdc $(2)/orfs/results/asap7/$(TOP)/swap/5_swap_start.sdc
	cd $(2)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(6)) WORK_HOME=$(abspath $(2))/orfs \
	  FLOW_VARIANT=swap NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(4)) \
	  SDC_FILE=$(abspath $(5)) \
	  run RUN_SCRIPT=$(FLOW_PROJECT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_swap SWAP_CEILING=$(8) \
	  SWAP_PLAN=$(abspath $(2))/$(1)_swaps.txt
	cd $(2)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(6)) WORK_HOME=$(abspath $(2))/orfs \
	  FLOW_VARIANT=swap NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(4)) \
	  SDC_FILE=$(abspath $(5)) do-finish do-gds
	$(foreach suffix,odb gds v sdc,cp $(2)/orfs/results/asap7/$(TOP)/swap/6_final.$(suffix) $(2)/$(1).$(suffix) &&) true
	cp $(2)/orfs/results/asap7/$(TOP)/swap/6_final.def $$@
endef

# mre_slice_lp: the routed release 1.1. The ceilings are the plans' counts of changed cells (46,221
# and 43,287 in runs lp-r2 and lp1g-r2) rounded up to the next 500, and the sign-off's goals repeat them.
LP_FLOW = $(LP_DIR)/flow
LP_CEILING = 46500
$(eval $(call swap_stage,mre_slice_lp,$(LP_FLOW),$(ECO1_FLOW)/mre_slice_eco1,$(ECO1_SYNTH_DIR)/$(TOP).v,constraints/mre_slice_func.sdc,lp/config.mk,$(LP_GUARD_PS_900),$(LP_CEILING)))

# mre_slice_1g_lp: the grade's new layout
LP1G_SWAP = $(LP1G_DIR)/swap
LP1G_CEILING = 43500
$(eval $(call swap_stage,mre_slice_1g_lp,$(LP1G_SWAP),$(LP1G_FLOW)/$(TOP)_final,$(LP1G_DIR)/synth/$(TOP).v,$(GRADE1G_SDC),lp/config_1g.mk,$(LP_GUARD_PS_1G),$(LP1G_CEILING)))

.PHONY: lp lp1g

lp: $(LP_FLOW)/mre_slice_lp.def

lp1g: $(LP1G_SWAP)/mre_slice_1g_lp.def

# own checks of both new layouts, with standby judged at TT and SS_aged
LP_OWN = OWN_FINAL=$(abspath $(LP_FLOW))/mre_slice_lp OWN_BUILD=$(LP_DIR)/own OWN_RTL=$(ECO1_DIR)/rtl OWN_TB=$(ECO1_DIR)/tb \
  OWN_STANDBY_CORNERS="TT SS_aged"
LP1G_OWN = OWN_FINAL=$(abspath $(LP1G_SWAP))/mre_slice_1g_lp OWN_BUILD=$(LP1G_DIR)/own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(LP1G_DIR)/rtl OWN_TB=$(GRADE1G_DIR)/tb OWN_STANDBY_CORNERS="TT SS_aged"

.PHONY: lp_own_checks lp1g_own_checks lp_worst_paths lp1g_worst_paths lp_standby_bad

lp_own_checks:
	$(MAKE) --no-print-directory own_checks $(LP_OWN)

lp1g_own_checks: lp1g_sources grade1g_sources
	$(MAKE) --no-print-directory own_checks $(LP1G_OWN)

lp_worst_paths:
	$(MAKE) --no-print-directory worst_paths $(LP_OWN)

lp1g_worst_paths:
	$(MAKE) --no-print-directory worst_paths $(LP1G_OWN)

# the standby check judged at SS_aged must fail on release 1.1's layout, which stands over 15% there
.PHONY: lp_standby_bad_run

lp_standby_bad:
	@test -f $(ECO1_DIR)/own/power/idle.vcd || { echo "no activity of 1.1: make eco1_own_checks first"; exit 1; }
	@mkdir -p $(LP_DIR)
	-@$(MAKE) --no-print-directory lp_standby_bad_run $(ECO1_OWN) OWN_STANDBY_CORNERS="TT SS_aged"
	$(call expect_failure,$(LP_DIR)/standby_bad.log,$(OWN_CASES)/own_gating_power_ss_aged/expected.txt)

lp_standby_bad_run:
	@$(call power_run,SS_aged,$(OWN_BUILD)/power/idle.vcd,$(LP_DIR)/standby_bad.log)

# hand-off views of both new layouts, each abstract compared with its start's
.PHONY: lp_views lp1g_views lp_footprint lp1g_footprint

lp_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(LP_FLOW))/mre_slice_lp VIEWS_DIR=$(LP_DIR)/views \
	  VIEWS_MODEL_CORNERS="SS_aged TT FF"

lp1g_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(LP1G_SWAP))/mre_slice_1g_lp VIEWS_DIR=$(LP1G_DIR)/views \
	  VIEWS_FUNC_SDC=$(GRADE1G_SDC) VIEWS_MODEL_CORNERS="SS_aged TT FF"

footprint_run = test -f $(2) || { echo "$(2) is missing: make its views first"; exit 1; }; \
	test -f $(3) || { echo "$(3) is missing: make its views first"; exit 1; }; \
	$(VIEWS_PYTHON) flow/views_lef_compare.py $(2) $(3) --top $(TOP) > $(1) 2>&1; status=$$?; cat $(1); exit $$status

lp_footprint:
	@$(call footprint_run,$(LP_DIR)/views/work/footprint.log,$(ECO1_DIR)/views/$(TOP).lef,$(LP_DIR)/views/$(TOP).lef)

lp1g_footprint:
	@$(call footprint_run,$(LP1G_DIR)/views/work/footprint.log,$(GRADE1G_DIR)/views/$(TOP).lef,$(LP1G_DIR)/views/$(TOP).lef)

# function checks of both configurations, beside those of the other three; the grade's bench runs
# again since its RTL carries the bank-input patch
LP_CI_CHECKS ?= lock,design
LP1G_CI_CHECKS ?= lock,design,bench

.PHONY: ci-lp-function

ci-lp-function: kit eco1_sources lp1g_sources grade1g_sources
	$(SIGNOFF) run signoff/mre_slice_lp.toml -j $(SIGNOFF_CORES) --only $(LP_CI_CHECKS) --out build/signoff/ci_lp_function
	$(SIGNOFF) run signoff/mre_slice_1g_lp.toml -j $(SIGNOFF_CORES) --only $(LP1G_CI_CHECKS) --out build/signoff/ci_lp1g_function

# both new layouts with their cells coloured by flavour and the swapped ones marked, for doc/
LP_PICTURE_LEFS = $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(call kit_list,KIT_MACRO_LEFS)
picture_flavour = $(VIEWS_PYTHON) flow/picture_flavour.py $(1) $(2) $(3) $(addprefix --lef ,$(LP_PICTURE_LEFS))

.PHONY: lp_pictures

lp_pictures:
	$(call picture_flavour,$(LP_FLOW)/mre_slice_lp.def,$(ECO1_FLOW)/mre_slice_eco1.def,doc/layout_lp.png)
	$(call picture_flavour,$(LP1G_SWAP)/mre_slice_1g_lp.def,$(LP1G_FLOW)/$(TOP)_final.def,doc/layout_1g_lp.png)
