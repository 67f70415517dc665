# ECO 2, STATUS.DROP_SEEN, on the routed bases of release 1.4 in metal only. The RTL is release 1.3's
# (ECO 1's copy with the bank-input patch) with eco/eco2_rtl.patch; the bench is ECO 1's with
# eco/eco2_tb.patch, and for the 1 GHz grade with the grade's rate patch before it.

ECO2_DIR = $(BUILD)/eco2
ECO2_1G_DIR = $(BUILD)/1g_eco2
ECO2_SOURCES = $(ECO2_DIR)/sources.done
ECO2_1G_SOURCES = $(ECO2_1G_DIR)/sources.done
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco2_sources

eco2_sources: $(ECO2_SOURCES) $(ECO2_1G_SOURCES)

$(ECO2_SOURCES): $(LP1G_SOURCES) $(ECO1_SOURCES) eco/eco2_rtl.patch eco/eco2_tb.patch
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	mkdir -p $(ECO2_DIR)
	cp -r $(LP1G_DIR)/rtl $(ECO1_DIR)/tb $(ECO2_DIR)/
	for patch in eco/eco2_rtl.patch eco/eco2_tb.patch; do \
	  patch -d $(ECO2_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(ECO2_1G_SOURCES): $(ECO1_SOURCES) $(GRADE1G_TB_PATCHES) eco/eco2_tb.patch
	rm -rf $(ECO2_1G_DIR)/tb
	mkdir -p $(ECO2_1G_DIR)
	cp -r $(ECO1_DIR)/tb $(ECO2_1G_DIR)/
	for patch in $(GRADE1G_TB_PATCHES) eco/eco2_tb.patch; do \
	  patch -d $(ECO2_1G_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

include eco/eco2_bench.mk

# function checks of ECO 2's RTL and bench on both grades, beside those of the other configurations
ECO2_CI_CHECKS ?= lock,design,bench,coverage,mutants
ECO2_1G_CI_CHECKS ?= lock,design,bench

.PHONY: ci-eco2-function

ci-eco2-function: kit eco2_sources
	$(SIGNOFF) run signoff/mre_slice_eco2.toml -j $(SIGNOFF_CORES) --only $(ECO2_CI_CHECKS) --out build/signoff/ci_eco2_function
	$(SIGNOFF) run signoff/mre_slice_1g_eco2.toml -j $(SIGNOFF_CORES) --only $(ECO2_1G_CI_CHECKS) --out build/signoff/ci_1g_eco2_function

# the ECO stage on a routed base, in a folder of its own: the edit maps the new gates and the new
# register onto free spares, the route session routes the touched nets alone with every other net
# held, the splice takes their wires back into the base, and the flow's final report and GDS merge
# follow. $(1) configuration name, $(2) folder, $(3) base without suffix, $(4) netlist of the base's
# synthesis, $(5) functional constraints, $(6) layout settings
ECO2_STAGE_SCRIPTS = flow/eco2_stage.sh flow/eco2_edit.tcl flow/eco2_route.tcl flow/eco2_crowded.py flow/eco2_splice.py \
  flow/eco2_load.tcl
define eco2_stage
$(2)/$(1).def: $(3).odb $(3).def $(3).sdc $(ECO2_STAGE_SCRIPTS) $(6)
	rm -rf $(2)
	mkdir -p $(2)/stage $(2)/orfs/results/asap7/$(TOP)/eco2
	ECO_START=$(3).odb ECO_LIBS="$(OWN_CORNER_LIBS_SS_aged) $(call kit_list,KIT_MACRO_LIBS)" ECO_SDC=$(5) \
	  ECO_SLEW_PS=$(LP_SLEW_PS) ECO_CLOCK_SLEW_PS=46 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ROUTER_RUN="$(ROUTER_RUN)" \
	  PYTHON=$(PYTHON) flow/eco2_stage.sh $(2)/stage
	cat $(2)/stage/mapping.txt
	$(PYTHON) flow/eco2_splice.py $(2)/stage/edit.def $(2)/stage/session.def $(2)/stage/touched.txt $(2)/stage/spliced.def
	cp $(3).sdc $(2)/orfs/results/asap7/$(TOP)/eco2/5_route.sdc
	cd $(2)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(6)) WORK_HOME=$(abspath $(2))/orfs \
	  FLOW_VARIANT=eco2 NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(4)) \
	  SDC_FILE=$(abspath $(5)) \
	  run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco2_load.tcl RUN_LOG_NAME_STEM=5_eco2 \
	  ECO_SPLICED=$(abspath $(2))/stage/spliced.def ECO_CHECK_DRC=$(abspath $(2))/stage/check_drc.rpt
	cd $(2)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(6)) WORK_HOME=$(abspath $(2))/orfs \
	  FLOW_VARIANT=eco2 NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(4)) \
	  SDC_FILE=$(abspath $(5)) do-finish do-gds
	$(foreach suffix,odb gds v sdc,cp $(2)/orfs/results/asap7/$(TOP)/eco2/6_final.$(suffix) $(2)/$(1).$(suffix) &&) true
	cp $(2)/orfs/results/asap7/$(TOP)/eco2/6_final.def $$@
endef

ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_1G_FLOW = $(ECO2_1G_DIR)/flow
$(eval $(call eco2_stage,mre_slice_eco2,$(ECO2_FLOW),$(SP_SWAP)/mre_slice_sp,$(SP_DIR)/synth/$(TOP).v,$(SP_SDC),sp/config_swap.mk))
$(eval $(call eco2_stage,mre_slice_1g_eco2,$(ECO2_1G_FLOW),$(SP1G_SWAP)/mre_slice_1g_sp,$(LP1G_DIR)/synth/$(TOP).v,$(GRADE1G_SDC),sp/config_1g_swap.mk))

.PHONY: eco2 eco2_1g

eco2: $(ECO2_FLOW)/mre_slice_eco2.def

eco2_1g: $(ECO2_1G_FLOW)/mre_slice_1g_eco2.def

# hand-off views of both ECO layouts, their abstracts against the released slot's, and own checks
.PHONY: eco2_views eco2_1g_views eco2_footprint eco2_1g_footprint eco2_own_checks eco2_1g_own_checks \
  eco2_worst_paths eco2_1g_worst_paths

# each ECO layout's views carry the list of its free spares with their places, the next ECO's start;
# the spare report that writes it must pass
views_free_spares = mkdir -p $(2)/work; \
	$(call spare_report_run,$(1).def,$(2)/$(TOP)_free_spares.txt,$(2)/work/spare_report.log) \
	  || { rm -f $(2)/$(TOP)_free_spares.txt; tail -5 $(2)/work/spare_report.log; exit 1; }; \
	grep -E '^(spare cells free|spare free list|PASS)' $(2)/work/spare_report.log

eco2_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(ECO2_FLOW))/mre_slice_eco2 VIEWS_DIR=$(ECO2_DIR)/views \
	  VIEWS_MODEL_CORNERS="SS_aged TT FF"
	@$(call views_free_spares,$(ECO2_FLOW)/mre_slice_eco2,$(ECO2_DIR)/views)

eco2_1g_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(ECO2_1G_FLOW))/mre_slice_1g_eco2 VIEWS_DIR=$(ECO2_1G_DIR)/views \
	  VIEWS_FUNC_SDC=$(GRADE1G_SDC) VIEWS_MODEL_CORNERS="SS_aged TT FF"
	@$(call views_free_spares,$(ECO2_1G_FLOW)/mre_slice_1g_eco2,$(ECO2_1G_DIR)/views)

eco2_footprint:
	@$(call footprint_run,$(ECO2_DIR)/views/work/footprint.log,$(ECO1_DIR)/views/$(TOP).lef,$(ECO2_DIR)/views/$(TOP).lef)

eco2_1g_footprint:
	@$(call footprint_run,$(ECO2_1G_DIR)/views/work/footprint.log,$(GRADE1G_DIR)/views/$(TOP).lef,$(ECO2_1G_DIR)/views/$(TOP).lef)

ECO2_OWN = OWN_FINAL=$(abspath $(ECO2_FLOW))/mre_slice_eco2 OWN_BUILD=$(ECO2_DIR)/own OWN_RTL=$(ECO2_DIR)/rtl \
  OWN_TB=$(ECO2_DIR)/tb OWN_STANDBY_CORNERS="TT SS_aged" OWN_EXTRA_CHECKS=own_spare_report
ECO2_1G_OWN = OWN_FINAL=$(abspath $(ECO2_1G_FLOW))/mre_slice_1g_eco2 OWN_BUILD=$(ECO2_1G_DIR)/own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(ECO2_DIR)/rtl OWN_TB=$(ECO2_1G_DIR)/tb OWN_STANDBY_CORNERS="TT SS_aged" OWN_EXTRA_CHECKS=own_spare_report

eco2_own_checks: eco2_sources
	$(MAKE) --no-print-directory own_checks $(ECO2_OWN)

eco2_1g_own_checks: eco2_sources
	$(MAKE) --no-print-directory own_checks $(ECO2_1G_OWN)

eco2_worst_paths:
	$(MAKE) --no-print-directory worst_paths $(ECO2_OWN)

eco2_1g_worst_paths:
	$(MAKE) --no-print-directory worst_paths $(ECO2_1G_OWN)

# the worst slack of every path that ECO 2 loads or adds, on each base and on its ECO layout, in func at
# the slow and fast corners, each with its own extraction
eco2_paths_run = OWN_MODE=func OWN_CORNER=$(2) OWN_LIBS="$(OWN_CORNER_LIBS_$(2)) $(call kit_list,KIT_MACRO_LIBS)" \
	OWN_DEF=$(3).def OWN_SPEF=$(4) OWN_SDC=$(5) ECO_PATHS=$(6) $(OWN_RUN) scripts/eco2_paths.tcl > $(7)/$(1)_$(2).log 2>&1 \
	|| { tail -5 $(7)/$(1)_$(2).log; exit 1; }; echo "== $(1) at $(2)"; grep -E '^(from|to|not in)' $(7)/$(1)_$(2).log;

.PHONY: eco2_paths

eco2_paths:
	$(MAKE) --no-print-directory $(SP_DIR)/own/mre_slice_final.spef $(SP_OWN)
	$(MAKE) --no-print-directory $(SP1G_DIR)/own/mre_slice_final.spef $(SP1G_OWN)
	$(MAKE) --no-print-directory $(ECO2_DIR)/own/mre_slice_final.spef $(ECO2_OWN)
	$(MAKE) --no-print-directory $(ECO2_1G_DIR)/own/mre_slice_final.spef $(ECO2_1G_OWN)
	@mkdir -p $(ECO2_DIR)/paths
	@$(foreach corner,SS_aged FF,\
	  $(call eco2_paths_run,sp,$(corner),$(SP_SWAP)/mre_slice_sp,$(SP_DIR)/own/mre_slice_final.spef,$(SP_SDC),$(ECO2_FLOW)/stage/paths.txt,$(ECO2_DIR)/paths) \
	  $(call eco2_paths_run,eco2,$(corner),$(ECO2_FLOW)/mre_slice_eco2,$(ECO2_DIR)/own/mre_slice_final.spef,$(SP_SDC),$(ECO2_FLOW)/stage/paths.txt,$(ECO2_DIR)/paths) \
	  $(call eco2_paths_run,1g_sp,$(corner),$(SP1G_SWAP)/mre_slice_1g_sp,$(SP1G_DIR)/own/mre_slice_final.spef,$(GRADE1G_SDC),$(ECO2_1G_FLOW)/stage/paths.txt,$(ECO2_DIR)/paths) \
	  $(call eco2_paths_run,1g_eco2,$(corner),$(ECO2_1G_FLOW)/mre_slice_1g_eco2,$(ECO2_1G_DIR)/own/mre_slice_final.spef,$(GRADE1G_SDC),$(ECO2_1G_FLOW)/stage/paths.txt,$(ECO2_DIR)/paths))

# the layers on which each ECO layout's wiring differs from its base's: the masks that the change makes
.PHONY: eco2_masks

eco2_masks:
	@echo "== mre_slice_eco2 against mre_slice_sp"
	@$(PYTHON) scripts/eco2_masks.py $(SP_SWAP)/mre_slice_sp.def $(ECO2_FLOW)/mre_slice_eco2.def
	@echo "== mre_slice_1g_eco2 against mre_slice_1g_sp"
	@$(PYTHON) scripts/eco2_masks.py $(SP1G_SWAP)/mre_slice_1g_sp.def $(ECO2_1G_FLOW)/mre_slice_1g_eco2.def
