# Release 1.5's four bench tests on the RTL with the simulator: each must pass on the mended RTL and fail
# on ECO 2's RTL. Both runs take the patched bench for the 900 MHz grade with the APB answer checker bound
# into the bridge, which the sign-off bench leaves out because it may not reach inside the design.
FIX_BENCH_TESTS = credit_reset link_disable_starve apb_reset_answer aged_order
FIX_BENCH = $(OWN_MODELS) $(FIX_DIR)/tb/mre_ref_model.sv $(FIX_DIR)/tb/mre_answer_check.sv $(FIX_DIR)/tb/mre_slice_tb.sv
FIX_BENCH_CASE = $(OWN_CASES)/fix_bench_bad

# $(1) RTL files, $(2) folder; each test's log is the simulator's with PASS or FAIL after it
fix_bench_runs = rm -rf $(2); mkdir -p $(2); \
	for test in $(FIX_BENCH_TESTS); do \
	  $(call OWN_SIMULATE,$(1) $(FIX_BENCH),mre_slice_tb,+test=$$test,$(2)/$$test.sim); \
	  { cat $(2)/$$test.sim; grep -qx 'BENCH PASS' $(2)/$$test.sim && echo PASS || echo FAIL; } > $(2)/$$test.log; \
	  echo "$$test: $$(grep -m1 '^BENCH' $(2)/$$test.log)"; \
	done

.PHONY: fix_bench fix_bench_bad

fix_bench fix_bench_bad: OWN_SIM_THREADS = 2

fix_bench: $(FIX_RTL_SOURCES) $(FIX_TB_SOURCES)
	@$(call fix_bench_runs,$(FIX_RTL_FILES),$(FIX_DIR)/bench); \
	grep -h '^APB answer checker' $(FIX_DIR)/bench/apb_reset_answer.log; \
	failed=0; \
	for test in $(FIX_BENCH_TESTS); do test "$$(tail -1 $(FIX_DIR)/bench/$$test.log)" = PASS || failed=1; done; \
	grep -qx 'APB answer checker: bound' $(FIX_DIR)/bench/apb_reset_answer.log || failed=1; \
	test $$failed -eq 0 && echo PASS || { echo FAIL; exit 1; }

# the four logs in one, which ends with FAIL only when every test failed
fix_bench_bad: $(ECO2_SOURCES) $(FIX_TB_SOURCES)
	-@$(call fix_bench_runs,$(ECO2_RTL_FILES),$(FIX_DIR)/bench_bad); \
	verdict=FAIL; \
	for test in $(FIX_BENCH_TESTS); do \
	  cat $(FIX_DIR)/bench_bad/$$test.log; \
	  test "$$(tail -1 $(FIX_DIR)/bench_bad/$$test.log)" = FAIL || verdict="PASS (at least one test passed)"; \
	done > $(FIX_DIR)/bench_bad.log; \
	echo "$$verdict" >> $(FIX_DIR)/bench_bad.log
	$(call expect_failure,$(FIX_DIR)/bench_bad.log,$(FIX_BENCH_CASE)/expected.txt)
