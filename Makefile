# mre_slice: rebuilds every result from the committed files
# The tool settings and their commands are in tools/tools.mk.

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include kit/kit.mk
include flow/flow.mk
include flow/back.mk
include model/model.mk
include flow/views.mk
include flow/signoff.mk
include scripts/own.mk
include eco/eco1.mk
include grade1g/grade1g.mk
include tests/cases/mutant25/mutant25.mk
include lp/lp.mk
include sp/sp.mk
include eco/eco2.mk
include fix/fix.mk
include scripts/bank_idle.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/mre_slice.toml
SIGNOFF_CORES ?= 8

.PHONY: help ci ci-function ci-early signoff clean job_pool_bad

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make synth     synthesis into build/synth"
	@echo "make groute    floorplan, placement and global route into build/flow"
	@echo "make final     the routed 1.0 layout alone into build/flow"
	@echo "make eco1      ECO 1 on the routed 1.0 layout into build/eco1/flow"
	@echo "make eco1_own_checks, eco1_views, eco1_touched_paths, eco1_picture"
	@echo "               own checks, views, touched-path report and pictures of the ECO's layout"
	@echo "make grade1g_final, grade1g_views, grade1g_own_checks"
	@echo "               the 1 GHz grade's layout, hand-off views and own checks into build/1g"
	@echo "make grade1g_footprint, grade1g_placed_paths, grade1g_worst_paths, grade1g_pictures"
	@echo "               the grade's abstract against 1.0's, its timing by group and its pictures"
	@echo "make lp, lp1g  release 1.3: the swap stage on 1.1 into build/lp, and the grade's new layout"
	@echo "               (make lp1g_final) with its swap stage into build/1g_lp"
	@echo "make lp_own_checks, lp1g_own_checks, lp_views, lp1g_views, lp_footprint, lp1g_footprint"
	@echo "               own checks, hand-off views and abstract comparisons of both 1.3 layouts"
	@echo "make lp_breakdown_eco1, lp_breakdown_1g, lp_breakdown_1g_layout, lp_pictures"
	@echo "               standby power by class with a dry run of the swaps, and the flavour pictures"
	@echo "make sp, sp1g  release 1.4's bases: both grades anew with spare cells (make sp_final, sp1g_final),"
	@echo "               then the swap stage, into build/sp and build/1g_sp"
	@echo "make eco2, eco2_1g"
	@echo "               ECO 2 in metal only on each routed base, into build/eco2 and build/1g_eco2"
	@echo "make sp_own_checks, sp1g_own_checks, eco2_own_checks, eco2_1g_own_checks, sp_views, eco2_views, ..."
	@echo "               own checks (the spare report among them), views and abstract comparisons of all four"
	@echo "make sp_pictures, eco2_pictures"
	@echo "               the bases with their spare groups, and the ECO layouts with the spares they use"
	@echo "make fix, fix1g"
	@echo "               release 1.5: both grades anew from the mended RTL with spare cells (make fix_final,"
	@echo "               fix1g_final), then the swap stage, into build/fix and build/1g_fix"
	@echo "make fix_views, fix1g_views, fix_footprint, fix1g_footprint, fix_own_checks, fix1g_own_checks, fix_pictures"
	@echo "               hand-off views, abstract comparisons, own checks and pictures of both layouts"
	@echo "make fix_bench, fix_bench_bad"
	@echo "               release 1.5's four tests on the mended RTL, and on ECO 2's RTL, where each must fail"
	@echo "make signoff   release 1.5: both layouts and the released slot's, then both sign-offs, own checks"
	@echo "               and abstract comparisons as a pool of jobs side by side (make signoff_pool once they stand)"
	@echo "make signoff_1_4"
	@echo "               every stage of releases 1.0 to 1.4, ECO stages included, then the sign-off and own checks"
	@echo "               of those nine configurations (make signoff_pool_1_4 once the layouts stand)"
	@echo "make model     the Murphi models (not in CI)"

# function: lock, design description, bench, coverage and mutants on the RTL
ci-function: kit
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# constraints and taps of the placed design in every mode and corner
ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/mre_slice_place.def --out build/signoff/ci_early

CI_STEPS = ci-function ci-eco1-function ci-grade1g-function ci-lp-function ci-sp-function ci-eco2-function eco2_bench eco2_bench_bad ci-fix-function fix_bench fix_bench_bad fix_gating_idle fix_gating_idle_bad \
  own_bank_idle own_bank_idle_bad own_bank_idle_mutant13 grade1g_constraints_check grade1g_constraints_check_bad mutant25_proof mutant25_proof_bad mutant25_any_start mutant25_any_start_bad kit_check kit_check_bad own_gating_idle own_gating_idle_bad synth place check_flow check_flow_bad equiv-place ci-early check_floorplan check_floorplan_bad check_floorplan_include_bad job_pool_bad

# every step runs, and the closing line counts them and names each failed step
ci:
	@passed=0; failed=0; misses=; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step $$(date +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else failed=$$((failed + 1)); misses="$$misses$${misses:+, }$$step"; echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${misses:+: $$misses}"; \
	test $$failed -eq 0

# the pool of make signoff on a list whose jobs fail in each way it must catch: a failed sign-off, failed
# own checks and a job that exits 0 without its verdict line, beside jobs that pass, one of which waits for
# a failed job and must still run; the run must exit 1 and its closing line count them and name the three
job_pool_bad:
	@rm -rf build/job_pool_bad; mkdir -p build/job_pool_bad
	@if $(PYTHON) scripts/job_pool.py tests/cases/job_pool_bad/jobs.tsv --threads 4 --memory 4 \
	  --logs build/job_pool_bad/jobs --table build/job_pool_bad/table.tsv > build/job_pool_bad/pool.log 2>&1; \
	then cat build/job_pool_bad/pool.log; echo "job_pool_bad: the pool passed a bad list"; exit 1; fi
	@cat build/job_pool_bad/pool.log
	@grep -qxF "$$(cat tests/cases/job_pool_bad/expected.txt)" build/job_pool_bad/pool.log \
	  || { echo "job_pool_bad: closing line is not: $$(cat tests/cases/job_pool_bad/expected.txt)"; exit 1; }
	@echo "job_pool_bad: the pool fails on its bad list as expected"

clean:
	rm -rf build/*
