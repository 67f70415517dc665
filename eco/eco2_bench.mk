# ECO 2's bench test of STATUS.DROP_SEEN (+test=drop_seen) on the RTL with the project's own simulator:
# it must pass on ECO 2's RTL and fail on release 1.3's RTL, where STATUS has no DROP_SEEN and refuses
# writes. Both runs take ECO 2's patched bench for the 900 MHz grade.
ECO2_BENCH = $(OWN_MODELS) $(ECO2_DIR)/tb/mre_ref_model.sv $(ECO2_DIR)/tb/mre_slice_tb.sv
ECO2_BENCH_CASE = $(OWN_CASES)/eco2_bench_bad

# $(1) RTL files, $(2) folder; the log is the simulator's with PASS or FAIL after it
eco2_bench_run = rm -rf $(2); mkdir -p $(2); \
	$(call OWN_SIMULATE,$(1) $(ECO2_BENCH),mre_slice_tb,+test=drop_seen,$(2)/sim.log); \
	{ cat $(2)/sim.log; grep -qx 'BENCH PASS' $(2)/sim.log && echo PASS || echo FAIL; } > $(2).log; \
	grep -E '^(DROP_SEEN|BENCH|PASS|FAIL)' $(2).log; test "$$(tail -1 $(2).log)" = PASS

.PHONY: eco2_bench eco2_bench_bad

eco2_bench: $(ECO2_SOURCES)
	@$(call eco2_bench_run,$(ECO2_RTL_FILES),$(ECO2_DIR)/bench_drop_seen)

eco2_bench_bad: $(ECO2_SOURCES) $(LP1G_SOURCES)
	-@$(call eco2_bench_run,$(LP1G_RTL_FILES),$(ECO2_DIR)/bench_drop_seen_bad)
	$(call expect_failure,$(ECO2_DIR)/bench_drop_seen_bad.log,$(ECO2_BENCH_CASE)/expected.txt)
