# Release 1.4 bases: both grades built anew in the same slot from release 1.3's RTL (ECO 1's copy
# with the bank-input patch, in build/1g_lp/rtl), with spare cells placed with the logic, then the
# swap stage of release 1.3. The 1 GHz base takes release 1.3's synthesis of that RTL at 1.000 ns.

SP_DIR = $(BUILD)/sp
SP1G_DIR = $(BUILD)/1g_sp
SP_FLOW = $(abspath $(SP_DIR))/flow
SP1G_FLOW = $(abspath $(SP1G_DIR))/flow
SP_SDC = constraints/$(TOP)_func.sdc
SP_THREADS = 7

SP_VARS = SYNTH_DIR=$(SP_DIR)/synth RTL_FILES="$(LP1G_RTL_FILES)" SYNTH_SDC=$(SP_SDC) \
  FLOW_THREADS=$(SP_THREADS) FLOW_BUILD=$(SP_FLOW) FLOW_NETLIST=$(abspath $(SP_DIR))/synth/$(TOP).v \
  FLOW_SDC=$(abspath $(SP_SDC)) FLOW_CONFIG=$(abspath sp/config.mk) \
  OWN_FINAL=$(SP_FLOW)/$(TOP)_final OWN_BUILD=$(SP_DIR)/layout_own OWN_RTL=$(LP1G_DIR)/rtl OWN_TB=$(ECO1_DIR)/tb
SP1G_VARS = SYNTH_DIR=$(LP1G_DIR)/synth RTL_FILES="$(LP1G_RTL_FILES)" SYNTH_SDC=$(GRADE1G_SDC) \
  FLOW_THREADS=$(SP_THREADS) FLOW_BUILD=$(SP1G_FLOW) FLOW_NETLIST=$(abspath $(LP1G_DIR))/synth/$(TOP).v \
  FLOW_SDC=$(abspath $(GRADE1G_SDC)) FLOW_CONFIG=$(abspath sp/config_1g.mk) \
  OWN_FINAL=$(SP1G_FLOW)/$(TOP)_final OWN_BUILD=$(SP1G_DIR)/layout_own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(LP1G_DIR)/rtl OWN_TB=$(GRADE1G_DIR)/tb

SP_STAGES = synth floorplan place groute cts route_global route final check_flow check_floorplan equiv-place placed_paths worst_paths
SP_TARGETS = $(addprefix sp_,$(SP_STAGES)) $(addprefix sp1g_,$(SP_STAGES))

.PHONY: $(SP_TARGETS)

$(addprefix sp_,$(SP_STAGES)): sp_%: lp1g_sources
	$(MAKE) --no-print-directory $* $(SP_VARS)

$(addprefix sp1g_,$(SP_STAGES)): sp1g_%: lp1g_sources grade1g_sources
	$(MAKE) --no-print-directory $* $(SP1G_VARS)

# CI: the lock and design checks of both bases; their RTL is release 1.3's, whose bench runs in ci-lp-function
SP_CI_CHECKS ?= lock,design

.PHONY: ci-sp-function

ci-sp-function: kit lp1g_sources grade1g_sources
	$(SIGNOFF) run signoff/mre_slice_sp.toml -j $(SIGNOFF_CORES) --only $(SP_CI_CHECKS) --out build/signoff/ci_sp_function
	$(SIGNOFF) run signoff/mre_slice_1g_sp.toml -j $(SIGNOFF_CORES) --only $(SP_CI_CHECKS) --out build/signoff/ci_1g_sp_function

# the swap stage on each routed base. The ceilings are the plans' counts of changed cells rounded up
# to the next 500, and the sign-off's goals repeat them.
SP_SWAP = $(SP_DIR)/swap
SP1G_SWAP = $(SP1G_DIR)/swap
# on the 1 GHz base, seven paths under the guard lost 0.1 to 1.4 ps through their clocks alone, with
# no swapped cell on them or their leaves (run sp1g-s1), so the bases allow 1.5 ps
$(SP_SWAP)/mre_slice_sp.def $(SP1G_SWAP)/mre_slice_1g_sp.def: LP_CLOCK_LOSS_PS = 1.5
# the sign-off read a swapped 38 um net at 90.9 ps where the plan's extraction had 82.1 (run sp-s2),
# so the bases hold swapped nets to 80 ps
$(SP_SWAP)/mre_slice_sp.def $(SP1G_SWAP)/mre_slice_1g_sp.def: LP_SLEW_PS = 80.0
# the register block's request and event registers stay LVT: a change of the register map decodes the
# request registers and a new status bit reads the events, and an RVT SDFHx1 output there already
# stands at 60 to 72 ps of transition, which leaves no room for a tap under 82.8 ps (run eco2-t6)
$(SP_SWAP)/mre_slice_sp.def $(SP1G_SWAP)/mre_slice_1g_sp.def: LP_KEEP = registers.address* registers.write* \
  registers.state* registers.reject* registers.event_*
SP_CEILING = 46000
SP1G_CEILING = 42000
$(eval $(call swap_stage,mre_slice_sp,$(SP_SWAP),$(SP_FLOW)/$(TOP)_final,$(SP_DIR)/synth/$(TOP).v,$(SP_SDC),sp/config_swap.mk,$(LP_GUARD_PS_900),$(SP_CEILING)))
$(eval $(call swap_stage,mre_slice_1g_sp,$(SP1G_SWAP),$(SP1G_FLOW)/$(TOP)_final,$(LP1G_DIR)/synth/$(TOP).v,$(GRADE1G_SDC),sp/config_1g_swap.mk,$(LP_GUARD_PS_1G),$(SP1G_CEILING)))

.PHONY: sp sp1g

sp: $(SP_SWAP)/mre_slice_sp.def

sp1g: $(SP1G_SWAP)/mre_slice_1g_sp.def

# hand-off views of the bases, and their abstracts against the released slot's of each grade
.PHONY: sp_views sp1g_views sp_footprint sp1g_footprint

sp_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(SP_SWAP))/mre_slice_sp VIEWS_DIR=$(SP_DIR)/views \
	  VIEWS_MODEL_CORNERS="SS_aged TT FF"

sp1g_views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(abspath $(SP1G_SWAP))/mre_slice_1g_sp VIEWS_DIR=$(SP1G_DIR)/views \
	  VIEWS_FUNC_SDC=$(GRADE1G_SDC) VIEWS_MODEL_CORNERS="SS_aged TT FF"

sp_footprint:
	@$(call footprint_run,$(SP_DIR)/views/work/footprint.log,$(ECO1_DIR)/views/$(TOP).lef,$(SP_DIR)/views/$(TOP).lef)

sp1g_footprint:
	@$(call footprint_run,$(SP1G_DIR)/views/work/footprint.log,$(GRADE1G_DIR)/views/$(TOP).lef,$(SP1G_DIR)/views/$(TOP).lef)

# own checks of both bases, with standby judged at TT and SS_aged and the spare report
SP_OWN = OWN_FINAL=$(abspath $(SP_SWAP))/mre_slice_sp OWN_BUILD=$(SP_DIR)/own OWN_RTL=$(LP1G_DIR)/rtl OWN_TB=$(ECO1_DIR)/tb \
  OWN_STANDBY_CORNERS="TT SS_aged" OWN_EXTRA_CHECKS=own_spare_report
SP1G_OWN = OWN_FINAL=$(abspath $(SP1G_SWAP))/mre_slice_1g_sp OWN_BUILD=$(SP1G_DIR)/own OWN_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(LP1G_DIR)/rtl OWN_TB=$(GRADE1G_DIR)/tb OWN_STANDBY_CORNERS="TT SS_aged" OWN_EXTRA_CHECKS=own_spare_report

.PHONY: sp_own_checks sp1g_own_checks sp_worst_paths_swap sp1g_worst_paths_swap

sp_own_checks: lp1g_sources
	$(MAKE) --no-print-directory own_checks $(SP_OWN)

sp1g_own_checks: lp1g_sources grade1g_sources
	$(MAKE) --no-print-directory own_checks $(SP1G_OWN)

sp_worst_paths_swap:
	$(MAKE) --no-print-directory worst_paths $(SP_OWN)

sp1g_worst_paths_swap:
	$(MAKE) --no-print-directory worst_paths $(SP1G_OWN)

include sp/pictures.mk
