# Release 1.5: four faults of the RTL mended (fix/fix_rtl.patch on ECO 2's RTL), and both grades built
# anew in the same slot from that RTL, with spare cells placed with the logic and the swap stage after,
# as the bases of release 1.4 were. The bench is ECO 2's with fix/fix_tb.patch, for the 1 GHz grade
# with the grade's rate patch before it.

FIX_DIR = $(BUILD)/fix
FIX1G_DIR = $(BUILD)/1g_fix
FIX_RTL_SOURCES = $(FIX_DIR)/rtl.done
FIX_TB_SOURCES = $(FIX_DIR)/tb.done
FIX1G_TB_SOURCES = $(FIX1G_DIR)/tb.done
FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_DIR)/rtl/%,$(RTL_FILES))
FIX_FLOW = $(abspath $(FIX_DIR))/flow
FIX1G_FLOW = $(abspath $(FIX1G_DIR))/flow
FIX_SDC = constraints/$(TOP)_func.sdc
FIX_THREADS ?= 7

.PHONY: fix_sources

fix_sources: $(FIX_RTL_SOURCES) $(FIX_TB_SOURCES) $(FIX1G_TB_SOURCES)

$(FIX_RTL_SOURCES): $(ECO2_SOURCES) fix/fix_rtl.patch
	rm -rf $(FIX_DIR)/rtl
	mkdir -p $(FIX_DIR)
	cp -r $(ECO2_DIR)/rtl $(FIX_DIR)/
	patch -d $(FIX_DIR) -p1 --no-backup-if-mismatch --quiet < fix/fix_rtl.patch
	touch $@

$(FIX_TB_SOURCES): $(ECO2_SOURCES) fix/fix_tb.patch
	rm -rf $(FIX_DIR)/tb
	mkdir -p $(FIX_DIR)
	cp -r $(ECO2_DIR)/tb $(FIX_DIR)/
	patch -d $(FIX_DIR) -p1 --no-backup-if-mismatch --quiet < fix/fix_tb.patch
	touch $@

$(FIX1G_TB_SOURCES): $(ECO2_1G_SOURCES) fix/fix_tb.patch
	rm -rf $(FIX1G_DIR)/tb
	mkdir -p $(FIX1G_DIR)
	cp -r $(ECO2_1G_DIR)/tb $(FIX1G_DIR)/
	patch -d $(FIX1G_DIR) -p1 --no-backup-if-mismatch --quiet < fix/fix_tb.patch
	touch $@

# the layouts: synthesis of the mended RTL for each grade, the flow with spare cells, then the swap stage
FIX_VARS = SYNTH_DIR=$(FIX_DIR)/synth RTL_FILES="$(FIX_RTL_FILES)" SYNTH_SDC=$(FIX_SDC) \
  FLOW_THREADS=$(FIX_THREADS) FLOW_BUILD=$(FIX_FLOW) FLOW_NETLIST=$(abspath $(FIX_DIR))/synth/$(TOP).v \
  FLOW_SDC=$(abspath $(FIX_SDC)) FLOW_CONFIG=$(abspath sp/config.mk) \
  OWN_FINAL=$(FIX_FLOW)/$(TOP)_final OWN_BUILD=$(FIX_DIR)/layout_own OWN_RTL=$(FIX_DIR)/rtl OWN_TB=$(FIX_DIR)/tb
FIX1G_VARS = SYNTH_DIR=$(FIX1G_DIR)/synth RTL_FILES="$(FIX_RTL_FILES)" SYNTH_SDC=$(GRADE1G_SDC) \
  FLOW_THREADS=$(FIX_THREADS) FLOW_BUILD=$(FIX1G_FLOW) FLOW_NETLIST=$(abspath $(FIX1G_DIR))/synth/$(TOP).v \
  FLOW_SDC=$(abspath $(GRADE1G_SDC)) FLOW_CONFIG=$(abspath sp/config_1g.mk) \
  OWN_FINAL=$(FIX1G_FLOW)/$(TOP)_final OWN_BUILD=$(FIX1G_DIR)/layout_own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(FIX_DIR)/rtl OWN_TB=$(FIX1G_DIR)/tb

FIX_STAGES = synth floorplan place groute cts route_global route final check_flow check_floorplan equiv-place placed_paths worst_paths
FIX_TARGETS = $(addprefix fix_,$(FIX_STAGES)) $(addprefix fix1g_,$(FIX_STAGES))

.PHONY: $(FIX_TARGETS)

$(addprefix fix_,$(FIX_STAGES)): fix_%: $(FIX_RTL_SOURCES)
	$(MAKE) --no-print-directory $* $(FIX_VARS)

$(addprefix fix1g_,$(FIX_STAGES)): fix1g_%: $(FIX_RTL_SOURCES) grade1g_sources
	$(MAKE) --no-print-directory $* $(FIX1G_VARS)

# the swap stage on each routed layout, with the settings of release 1.4's bases (sp/sp.mk gives the
# reasons). The ceilings are the plans' counts of changed cells rounded up to the next 500, and the
# sign-off's goals repeat them.
FIX_SWAP = $(FIX_DIR)/swap
FIX1G_SWAP = $(FIX1G_DIR)/swap
$(FIX_SWAP)/mre_slice_fix.def $(FIX1G_SWAP)/mre_slice_1g_fix.def: LP_CLOCK_LOSS_PS = 1.5
$(FIX_SWAP)/mre_slice_fix.def $(FIX1G_SWAP)/mre_slice_1g_fix.def: LP_SLEW_PS = 80.0
$(FIX_SWAP)/mre_slice_fix.def $(FIX1G_SWAP)/mre_slice_1g_fix.def: LP_KEEP = registers.address* registers.write* \
  registers.state* registers.reject* registers.event_*
FIX_CEILING = 46500
FIX1G_CEILING = 43000
$(eval $(call swap_stage,mre_slice_fix,$(FIX_SWAP),$(FIX_FLOW)/$(TOP)_final,$(FIX_DIR)/synth/$(TOP).v,$(FIX_SDC),sp/config_swap.mk,$(LP_GUARD_PS_900),$(FIX_CEILING)))
$(eval $(call swap_stage,mre_slice_1g_fix,$(FIX1G_SWAP),$(FIX1G_FLOW)/$(TOP)_final,$(FIX1G_DIR)/synth/$(TOP).v,$(GRADE1G_SDC),sp/config_1g_swap.mk,$(LP_GUARD_PS_1G),$(FIX1G_CEILING)))

.PHONY: fix fix1g

fix: $(FIX_SWAP)/mre_slice_fix.def

fix1g: $(FIX1G_SWAP)/mre_slice_1g_fix.def

# hand-off views of both layouts, with the list of free spares as the next fix's start, and their
# abstracts against the released slot's of each grade
.PHONY: fix_views fix1g_views fix_footprint fix1g_footprint fix_own_checks fix1g_own_checks fix_pictures

fix_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(FIX_SWAP))/mre_slice_fix VIEWS_DIR=$(FIX_DIR)/views \
	  VIEWS_MODEL_CORNERS="SS_aged TT FF"
	@$(call views_free_spares,$(FIX_SWAP)/mre_slice_fix,$(FIX_DIR)/views)

fix1g_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(FIX1G_SWAP))/mre_slice_1g_fix VIEWS_DIR=$(FIX1G_DIR)/views \
	  VIEWS_FUNC_SDC=$(GRADE1G_SDC) VIEWS_MODEL_CORNERS="SS_aged TT FF"
	@$(call views_free_spares,$(FIX1G_SWAP)/mre_slice_1g_fix,$(FIX1G_DIR)/views)

fix_footprint:
	@$(call footprint_run,$(FIX_DIR)/views/work/footprint.log,$(VIEWS_DIR)/$(TOP).lef,$(FIX_DIR)/views/$(TOP).lef)

fix1g_footprint:
	@$(call footprint_run,$(FIX1G_DIR)/views/work/footprint.log,$(GRADE1G_DIR)/views/$(TOP).lef,$(FIX1G_DIR)/views/$(TOP).lef)

# own checks, with standby judged at TT and SS_aged and the spare report
FIX_OWN = OWN_FINAL=$(abspath $(FIX_SWAP))/mre_slice_fix OWN_BUILD=$(FIX_DIR)/own OWN_RTL=$(FIX_DIR)/rtl OWN_TB=$(FIX_DIR)/tb \
  OWN_STANDBY_CORNERS="TT SS_aged" OWN_EXTRA_CHECKS=own_spare_report
FIX1G_OWN = OWN_FINAL=$(abspath $(FIX1G_SWAP))/mre_slice_1g_fix OWN_BUILD=$(FIX1G_DIR)/own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(FIX_DIR)/rtl OWN_TB=$(FIX1G_DIR)/tb OWN_STANDBY_CORNERS="TT SS_aged" OWN_EXTRA_CHECKS=own_spare_report

fix_own_checks: fix_sources
	$(MAKE) --no-print-directory own_checks $(FIX_OWN)

fix1g_own_checks: fix_sources
	$(MAKE) --no-print-directory own_checks $(FIX1G_OWN)

fix_pictures:
	$(picture_spares) $(FIX_SWAP)/$(TOP)_fix.def doc/layout_fix.png
	$(picture_spares) $(FIX1G_SWAP)/$(TOP)_1g_fix.def doc/layout_1g_fix.png

# function checks of the mended RTL with its bench on both grades
FIX_CI_CHECKS ?= lock,design,bench,coverage,mutants
FIX1G_CI_CHECKS ?= lock,design,bench

.PHONY: ci-fix-function

ci-fix-function: kit fix_sources
	$(SIGNOFF) run signoff/mre_slice_fix.toml -j $(SIGNOFF_CORES) --only $(FIX_CI_CHECKS) --out build/signoff/ci_fix_function
	$(SIGNOFF) run signoff/mre_slice_1g_fix.toml -j $(SIGNOFF_CORES) --only $(FIX1G_CI_CHECKS) --out build/signoff/ci_1g_fix_function
# the register block's clock gate in the bench's idle run on the mended RTL, and its bad case with the
# gate's enable held open through fresh, as the sign-off's control mutant 95 has it
.PHONY: fix_gating_idle fix_gating_idle_bad

FIX_GATING_BAD = $(GATING_BUILD)/fix_gating_idle_bad

fix_gating_idle fix_gating_idle_bad: GATING_BENCH = $(OWN_MODELS) $(FIX_DIR)/tb/mre_ref_model.sv $(FIX_DIR)/tb/mre_slice_tb.sv \
  scripts/gating_idle.sv

fix_gating_idle: $(FIX_RTL_SOURCES) $(FIX_TB_SOURCES)
	@$(call gating_idle_run,$(FIX_RTL_FILES),$(GATING_BUILD)/fix_gating_idle); exit $$status

fix_gating_idle_bad: $(FIX_RTL_SOURCES) $(FIX_TB_SOURCES)
	@rm -rf $(FIX_GATING_BAD)
	@mkdir -p $(FIX_GATING_BAD)/rtl
	@cp $(FIX_RTL_FILES) $(FIX_GATING_BAD)/rtl/
	@sed -i "/assign clock_enable/,/;/ s/ | fresh | / | 1'b1 | /" $(FIX_GATING_BAD)/rtl/mre_registers.sv
	@grep -q "request_sync | 1'b1 | " $(FIX_GATING_BAD)/rtl/mre_registers.sv || { echo "mutant 95 not applied"; exit 1; }
	-@$(call gating_idle_run,$(patsubst rtl/%,$(FIX_GATING_BAD)/rtl/%,$(RTL_FILES)),$(FIX_GATING_BAD))
	$(call expect_failure,$(FIX_GATING_BAD).log,$(OWN_CASES)/own_gating_idle/expected.txt)

include fix/fix_bench.mk
