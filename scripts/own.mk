# the project's own checks of the routed design, beside the sign-off command
include tools/own.mk

OWN_BUILD = build/own
OWN_CASES = tests/cases
OWN_THREADS ?= 4
OWN_STA ?= openroad
OWN_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OWN_STA) -no_init -threads $(OWN_THREADS) -exit
OWN_FINAL = build/flow/mre_slice_final
OWN_SDC = constraints/mre_slice_func.sdc
OWN_MODELS = models/icg_asap7.v models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_128x64.v
# layouts with spare cells add own_spare_report
OWN_EXTRA_CHECKS ?=
OWN_CHECKS = own_scan_shift own_xcheck own_clock_report own_gating_power own_slvt_share own_outline $(OWN_EXTRA_CHECKS)
OWN_KIT = $(KIT_DIR)/kit.mk

.PHONY: own_checks own_checks_bad $(OWN_CHECKS) $(addsuffix _bad,$(OWN_CHECKS))

# the kit's library lists, read once the kit is built
kit_list = $(shell sed -n 's/^$(1) = //p' $(OWN_KIT))

# a check's log must end with FAIL and hold each line of the case's expected.txt at a line start
define expect_failure
	@test "$$(tail -1 $(1))" = FAIL || { echo "$(1) does not end with FAIL"; exit 1; }
	@while IFS= read -r line; do grep -qF -- "$$line" $(1) || { echo "not reported: $$line"; exit 1; }; done < $(2)
	@echo "$(notdir $(basename $(1))) fails on its bad case as expected"
endef

# cell models from the kit's Liberty, with the project's own clock gate model kept
$(OWN_BUILD)/cells.v: scripts/cell_models.py $(OWN_KIT)
	mkdir -p $(OWN_BUILD)
	$(PYTHON) scripts/cell_models.py $@ $(call kit_list,KIT_TT_LVT_LIBS) $(call kit_list,KIT_TT_SLVT_LIBS) \
	  $(call kit_list,KIT_TT_RVT_LIBS) --have $(OWN_MODELS)

$(OWN_BUILD)/mre_slice_final.spef: $(OWN_FINAL).def scripts/extract_spef.tcl scripts/read_final.tcl
	mkdir -p $(OWN_BUILD)
	OWN_DEF=$(OWN_FINAL).def OWN_SPEF=$@ $(OWN_RUN) scripts/extract_spef.tcl > $(OWN_BUILD)/extract.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/extract.log; exit 1; }

# scan shift through the 16 chains at 10 ns
scan_shift_run = $(PYTHON) scripts/scan_shift.py prepare --netlist $(1) --out $(2) > $(2).log 2>&1; \
	$(call OWN_SIMULATE,$(OWN_BUILD)/cells.v $(OWN_MODELS) $(1) $(2)/scan_shift_tb.sv,scan_shift_tb,,$(2)/sim.log); \
	$(PYTHON) scripts/scan_shift.py judge --out $(2) --log $(2)/sim.log >> $(2).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|chain|error|simulation)' $(2).log

own_scan_shift: $(OWN_BUILD)/cells.v
	@$(call scan_shift_run,$(OWN_FINAL).v,$(OWN_BUILD)/scan_shift); exit $$status

own_scan_shift_bad: $(OWN_BUILD)/cells.v
	-@$(call scan_shift_run,$(OWN_CASES)/own_scan_shift/netlist.v,$(OWN_BUILD)/scan_shift_bad)
	$(call expect_failure,$(OWN_BUILD)/scan_shift_bad.log,$(OWN_CASES)/own_scan_shift/expected.txt)

# four-state run from X through reset
xcheck_run = $(PYTHON) scripts/xcheck.py prepare --netlist $(1) --out $(2) > $(2).log 2>&1; \
	$(call OWN_SIMULATE,$(OWN_BUILD)/cells.v $(OWN_MODELS) $(1) $(2)/xcheck_tb.sv,xcheck_tb,,$(2)/sim.log); \
	$(PYTHON) scripts/xcheck.py judge --out $(2) --log $(2)/sim.log >> $(2).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|UNKNOWN|error|simulation)' $(2).log

own_xcheck: $(OWN_BUILD)/cells.v
	@$(call xcheck_run,$(OWN_FINAL).v,$(OWN_BUILD)/xcheck); exit $$status

own_xcheck_bad: $(OWN_BUILD)/cells.v
	-@$(call xcheck_run,$(OWN_CASES)/own_xcheck/netlist.v,$(OWN_BUILD)/xcheck_bad)
	$(call expect_failure,$(OWN_BUILD)/xcheck_bad.log,$(OWN_CASES)/own_xcheck/expected.txt)

# skew, insertion and transition at each corner; the clock net report comes from the slow one
OWN_CORNER_LIBS_SS_aged = $(call kit_list,KIT_SS_AGED_LIBS)
OWN_CORNER_LIBS_TT = $(call kit_list,KIT_TT_LIBS)
OWN_CORNER_LIBS_FF = $(call kit_list,KIT_FF_LIBS)
clock_run = OWN_CORNER=$(1) OWN_LIBS="$(OWN_CORNER_LIBS_$(1)) $(call kit_list,KIT_MACRO_LIBS)" OWN_DEF=$(OWN_FINAL).def \
	OWN_SPEF=$(OWN_BUILD)/mre_slice_final.spef OWN_SDC=$(2) OWN_NET_REPORT=$(4) \
	$(OWN_RUN) scripts/clock_report.tcl > $(3) 2>&1

clock_corner = $(call clock_run,$(1),$(OWN_SDC),$(OWN_BUILD)/clock_$(1).log,$(if $(filter SS_aged,$(1)),$(OWN_BUILD)/clock_nets.tsv)) || failed=1; \
	grep -E '^(FIGURE|PASS|FAIL|clock|trunk|error|worst|parasitics)' $(OWN_BUILD)/clock_$(1).log;

own_clock_report: $(OWN_BUILD)/mre_slice_final.spef
	@failed=0; $(foreach corner,SS_aged TT FF,$(call clock_corner,$(corner))) \
	test $$failed -eq 0 && echo PASS || { echo FAIL; exit 1; }

own_clock_report_bad: $(OWN_BUILD)/mre_slice_final.spef
	-@$(call clock_run,SS_aged,$(OWN_CASES)/own_clock_report/constraints.sdc,$(OWN_BUILD)/clock_bad.log)
	$(call expect_failure,$(OWN_BUILD)/clock_bad.log,$(OWN_CASES)/own_clock_report/expected.txt)

# activity of the bench's workload and idle runs on the final netlist: a first run finds the
# window that the bench prints, and a second dumps that window alone, with its times moved to start at 0
# the sources of the bench, which an ECO's checks take from its patched copy
OWN_RTL ?= rtl
OWN_TB ?= tb
OWN_BENCH = $(OWN_RTL)/mre_pkg.sv $(OWN_BUILD)/cells.v $(OWN_MODELS) $(OWN_FINAL).v $(OWN_TB)/mre_ref_model.sv $(OWN_TB)/mre_slice_tb.sv
$(OWN_BUILD)/power/%.vcd: $(OWN_BUILD)/cells.v $(OWN_FINAL).v $(OWN_TB)/mre_slice_tb.sv scripts/activity_window.sv
	mkdir -p $(OWN_BUILD)/power
	$(call OWN_SIMULATE,$(OWN_BENCH),mre_slice_tb,+test=$*,$(OWN_BUILD)/power/$*_find.log)
	grep -qx 'BENCH PASS' $(OWN_BUILD)/power/$*_find.log || { tail -20 $(OWN_BUILD)/power/$*_find.log; exit 1; }
	from=$$(sed -n 's/^FIGURE $*_start_ns //p' $(OWN_BUILD)/power/$*_find.log); \
	to=$$(sed -n 's/^FIGURE $*_end_ns //p' $(OWN_BUILD)/power/$*_find.log); \
	test -n "$$from" -a -n "$$to" || { echo "no $* window in $(OWN_BUILD)/power/$*_find.log"; exit 1; }; \
	$(call OWN_SIMULATE,$(OWN_BENCH) scripts/activity_window.sv,mre_slice_tb activity_window,+test=$* \
	  +activity_from_ns=$$from +activity_to_ns=$$to +activity_vcd=$@.raw,$(OWN_BUILD)/power/$*_dump.log)
	awk '/^#[0-9]+$$/ { time = substr($$0, 2) + 0; if (offset == "") offset = time; printf "#%d\n", time - offset; next } { print }' \
	  $@.raw > $@
	rm -f $@.raw

# standard-cell power at TT and SS_aged, with standby judged at the corners named below and only
# reported at the other
OWN_STANDBY_CORNERS ?= TT
power_run = OWN_STANDBY_CORNERS="$(OWN_STANDBY_CORNERS)" OWN_CORNER=$(1) OWN_LIBS="$(OWN_CORNER_LIBS_$(1)) $(or $(4),$(call kit_list,KIT_MACRO_LIBS))" OWN_DEF=$(OWN_FINAL).def \
	OWN_SPEF=$(OWN_BUILD)/mre_slice_final.spef OWN_SDC=$(OWN_SDC) OWN_VCD_SCOPE=mre_slice_tb/dut \
	OWN_WORKLOAD_VCD=$(OWN_BUILD)/power/workload.vcd OWN_IDLE_VCD=$(2) $(OWN_RUN) scripts/gating_power.tcl > $(3) 2>&1

power_corner = $(call power_run,$(1),$(OWN_BUILD)/power/idle.vcd,$(2)) || failed=1; \
	grep -E '^(FIGURE|PASS|FAIL|gated|standby|weakness|error|workload|idle)' $(2);

own_gating_power: $(OWN_BUILD)/mre_slice_final.spef $(OWN_BUILD)/power/workload.vcd $(OWN_BUILD)/power/idle.vcd
	@failed=0; $(call power_corner,TT,$(OWN_BUILD)/gating_power.log) \
	$(call power_corner,SS_aged,$(OWN_BUILD)/gating_power_ss_aged.log) \
	test $$failed -eq 0 && echo PASS || { echo FAIL; exit 1; }

# the second case reads a register file library stripped of its memory and interface timing, which moves
# the macro's leakage into the cell groups
OWN_PLAIN_MACRO = $(OWN_BUILD)/fakeregfile_128x64_plain.lib
plain_macro_libs = $(filter-out %/fakeregfile_128x64.lib,$(call kit_list,KIT_MACRO_LIBS)) $(OWN_PLAIN_MACRO)

own_gating_power_bad: $(OWN_BUILD)/mre_slice_final.spef $(OWN_BUILD)/power/workload.vcd $(OWN_BUILD)/power/idle.vcd
	-@$(call power_run,TT,$(OWN_CASES)/own_gating_power/idle.vcd,$(OWN_BUILD)/gating_power_bad.log)
	$(call expect_failure,$(OWN_BUILD)/gating_power_bad.log,$(OWN_CASES)/own_gating_power/expected.txt)
	@sed -e '/^ *memory() *{/,/}/d' -e '/interface_timing/d' $(KIT_DIR)/fakeregfile_128x64.lib > $(OWN_PLAIN_MACRO)
	@! grep -qE 'memory\(\)|interface_timing' $(OWN_PLAIN_MACRO) || { echo "$(OWN_PLAIN_MACRO) not stripped"; exit 1; }
	-@$(call power_run,TT,$(OWN_BUILD)/power/idle.vcd,$(OWN_BUILD)/gating_power_leakage_bad.log,$(plain_macro_libs))
	$(call expect_failure,$(OWN_BUILD)/gating_power_leakage_bad.log,$(OWN_CASES)/own_gating_power_leakage/expected.txt)

own_slvt_share:
	@mkdir -p $(OWN_BUILD)
	@$(PYTHON) scripts/slvt_share.py $(OWN_FINAL).v | tee $(OWN_BUILD)/slvt_share.log; exit $${PIPESTATUS[0]}

own_slvt_share_bad:
	@mkdir -p $(OWN_BUILD)
	-@$(PYTHON) scripts/slvt_share.py $(OWN_CASES)/own_slvt_share/netlist.v > $(OWN_BUILD)/slvt_share_bad.log 2>&1
	$(call expect_failure,$(OWN_BUILD)/slvt_share_bad.log,$(OWN_CASES)/own_slvt_share/expected.txt)

own_outline:
	@mkdir -p $(OWN_BUILD)
	@OWN_DEF=$(OWN_FINAL).def $(OWN_RUN) scripts/outline.tcl > $(OWN_BUILD)/outline.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|aspect|utilization|error)' $(OWN_BUILD)/outline.log; exit $$status

own_outline_bad:
	@mkdir -p $(OWN_BUILD)
	-@OWN_DEF=$(OWN_CASES)/own_outline/layout.def $(OWN_RUN) scripts/outline.tcl > $(OWN_BUILD)/outline_bad.log 2>&1
	$(call expect_failure,$(OWN_BUILD)/outline_bad.log,$(OWN_CASES)/own_outline/expected.txt)

# spare groups by kind and flavour, their leakage at SS_aged, their reach over the rows, regions and
# units, and the list of free spares for the next ECO: $(1) layout, $(2) free list, $(3) log, $(4) standby log
OWN_SPARE_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(call kit_list,KIT_MACRO_LEFS)
OWN_SPARE_BAD_DEF = $(BUILD)/lp/flow/mre_slice_lp.def
spare_report_run = $(PYTHON) scripts/spare_report.py --def $(1) $(addprefix --lef ,$(OWN_SPARE_LEFS)) \
	$(addprefix --liberty ,$(call kit_list,KIT_SS_AGED_LIBS)) $(addprefix --standby-log ,$(4)) --free-list $(2) > $(3) 2>&1

.PHONY: own_spare_report own_spare_report_bad

own_spare_report:
	@mkdir -p $(OWN_BUILD)
	@$(call spare_report_run,$(OWN_FINAL).def,$(OWN_BUILD)/free_spares.txt,$(OWN_BUILD)/spare_report.log,$(OWN_BUILD)/gating_power_ss_aged.log); \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|spare|error)' $(OWN_BUILD)/spare_report.log; exit $$status

# release 1.3's layout, which holds no spare cells
own_spare_report_bad:
	@mkdir -p $(OWN_BUILD)
	-@$(call spare_report_run,$(OWN_SPARE_BAD_DEF),$(OWN_BUILD)/free_spares_bad.txt,$(OWN_BUILD)/spare_report_bad.log)
	$(call expect_failure,$(OWN_BUILD)/spare_report_bad.log,$(OWN_CASES)/own_spare_report/expected.txt)

# clock gate enables during the bench's idle run on the RTL, with a probe bound into every gate
GATING_BUILD = build/gating
GATING_BENCH = $(OWN_MODELS) tb/mre_ref_model.sv tb/mre_slice_tb.sv scripts/gating_idle.sv
gating_idle_run = mkdir -p $(2); \
	$(call OWN_SIMULATE,$(1) $(GATING_BENCH),mre_slice_tb gating_idle_monitor,+test=idle,$(2)/sim.log); \
	$(PYTHON) scripts/gating_idle.py --log $(2)/sim.log --status $$? --rtl $(filter %/$(TOP).sv,$(1)) > $(2).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|gate|open|monitor|error|simulation)' $(2).log

.PHONY: own_gating_idle own_gating_idle_bad

own_gating_idle:
	@$(call gating_idle_run,$(RTL_FILES),$(GATING_BUILD)/own_gating_idle); exit $$status

# the sign-off's control mutant 95 on a copy of the RTL, with fresh stuck at 1 in the register block's gate enable
own_gating_idle_bad:
	@rm -rf $(GATING_BUILD)/own_gating_idle_bad
	@mkdir -p $(GATING_BUILD)/own_gating_idle_bad
	@cp --parents $(RTL_FILES) $(GATING_BUILD)/own_gating_idle_bad/
	@sed -i "/assign clock_enable/,/;/ s/ | fresh | / | 1'b1 | /" $(GATING_BUILD)/own_gating_idle_bad/rtl/mre_registers.sv
	@grep -q "request_sync | 1'b1 | " $(GATING_BUILD)/own_gating_idle_bad/rtl/mre_registers.sv || { echo "mutant 95 not applied"; exit 1; }
	-@$(call gating_idle_run,$(addprefix $(GATING_BUILD)/own_gating_idle_bad/,$(RTL_FILES)),$(GATING_BUILD)/own_gating_idle_bad)
	$(call expect_failure,$(GATING_BUILD)/own_gating_idle_bad.log,$(OWN_CASES)/own_gating_idle/expected.txt)

# worst setup and hold paths of each mode at the slow and fast corners, named in the run records
worst_paths_run = OWN_MODE=$(1) OWN_CORNER=$(2) OWN_LIBS="$(OWN_CORNER_LIBS_$(2)) $(call kit_list,KIT_MACRO_LIBS)" \
	OWN_DEF=$(OWN_FINAL).def OWN_SPEF=$(OWN_BUILD)/mre_slice_final.spef OWN_SDC=$(if $(filter func,$(1)),$(OWN_SDC),constraints/mre_slice_$(1).sdc) \
	$(OWN_RUN) scripts/worst_paths.tcl > $(OWN_BUILD)/worst_paths_$(1)_$(2).log 2>&1 \
	&& test "$$(tail -1 $(OWN_BUILD)/worst_paths_$(1)_$(2).log)" = PASS || failed=1; \
	grep -E '^(setup|hold|error|  )' $(OWN_BUILD)/worst_paths_$(1)_$(2).log;

# the same groups on the placed layout, with ideal clocks and estimated wires, before the tree is built
OWN_PLACED = $(FLOW_BUILD)/mre_slice_place
placed_run = OWN_MODE=func OWN_CORNER=$(1) OWN_LIBS="$(OWN_CORNER_LIBS_$(1)) $(call kit_list,KIT_MACRO_LIBS)" \
	OWN_DEF=$(OWN_PLACED).def OWN_SPEF=placement OWN_SDC=$(OWN_SDC) \
	$(OWN_RUN) scripts/worst_paths.tcl > $(FLOW_BUILD)/placed_paths_$(1).log 2>&1 \
	&& test "$$(tail -1 $(FLOW_BUILD)/placed_paths_$(1).log)" = PASS || failed=1; \
	grep -E '^(setup|hold|error|  )' $(FLOW_BUILD)/placed_paths_$(1).log;

.PHONY: worst_paths placed_paths

placed_paths:
	@test -f $(OWN_PLACED).def || { echo "no placed layout: make place first"; exit 1; }
	@failed=0; $(foreach corner,SS_aged FF,$(call placed_run,$(corner))) test $$failed -eq 0

worst_paths: $(OWN_BUILD)/mre_slice_final.spef
	@failed=0; $(foreach mode,func shift,$(foreach corner,SS_aged FF,$(call worst_paths_run,$(mode),$(corner)))) \
	test $$failed -eq 0

# every check runs, and the closing line counts them
own_checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check: FAIL"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own_checks_bad:
	@passed=0; failed=0; \
	for check in $(addsuffix _bad,$(OWN_CHECKS)); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check: not as expected"; fi; \
	done; \
	echo "own bad cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
