SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)

# every release's stages in order, since each reads the last one's files: release 1.0, ECO 1 on its
# routed database, the 1 GHz grade, whose frozen check and abstract compare against 1.0, and the two
# configurations of release 1.3. They run at 8 threads, as their recorded runs did. The abstract
# comparisons run in the pool.
SIGNOFF_STAGES = synth groute final views eco1_synth eco1 eco1_views grade1g_synth grade1g_final grade1g_views \
  lp lp_views lp1g_final lp1g lp1g_views

# release 1.4: both bases with their swap stages, and ECO 2 on each, at 7 threads beside them
SIGNOFF_STAGES_14 = sp_synth sp_final sp sp_views sp1g_final sp1g sp1g_views eco2_synth eco2_1g_synth eco2 eco2_views \
  eco2_1g eco2_1g_views
SIGNOFF_THREADS_14 = 7

SIGNOFF_FRESH = $(KIT_DIR) $(SYNTH_DIR) $(FLOW_BUILD) $(VIEWS_DIR) $(BUILD)/eco1 $(BUILD)/1g $(BUILD)/lp $(BUILD)/1g_lp \
  $(BUILD)/sp $(BUILD)/1g_sp $(BUILD)/eco2 $(BUILD)/1g_eco2

.PHONY: signoff_1_4 signoff_releases signoff_14 signoff_pool_1_4

# The pool of checks that follows the layouts: the nine sign-offs and the nine sets of own checks, the
# standby bad case on release 1.1's layout and the abstract comparisons, side by side at pinned thread
# counts whose sum stays within the machine's 15 cores, longest first, within memory. A job's memory is
# the peak of the summed resident memory of its processes, measured once on r28's layouts: 14.2 GiB for
# a sign-off at 5 threads (which kept 5.2 cores busy on average) and 1.6 GiB for a set of own checks
# (1.5 cores at 4 threads). So three sign-offs fill the machine, and the own checks run at one thread
# each as sign-offs end.
SIGNOFF_POOL_THREADS ?= 15
SIGNOFF_POOL_MEMORY ?= 45
SIGNOFF_JOB_THREADS ?= 5
SIGNOFF_JOB_MEMORY ?= 15
OWN_JOB_THREADS ?= 1
OWN_JOB_MEMORY ?= 2
SIGNOFF_POOL_DIR = $(BUILD)/signoff
SIGNOFF_FOOTPRINTS = grade1g_footprint lp_footprint lp1g_footprint sp_footprint sp1g_footprint eco2_footprint \
  eco2_1g_footprint
SIGNOFF_JOBS = $(SIGNOFF_POOL_DIR)/jobs.tsv

# name, configuration, threads, GiB, minutes, jobs to wait for, command
pool_job = printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' >> $(SIGNOFF_JOBS);
signoff_job = $(call pool_job,$(1)_signoff,$(1),$(SIGNOFF_JOB_THREADS),$(SIGNOFF_JOB_MEMORY),$(3),-,$(SIGNOFF) run $(2) \
	-j $(SIGNOFF_JOB_THREADS) --out $(SIGNOFF_POOL_DIR)/$(1) --record)
own_job = $(call pool_job,$(1)_own,$(1),$(OWN_JOB_THREADS),$(OWN_JOB_MEMORY),$(3),-,$(MAKE) --no-print-directory $(2) \
	OWN_THREADS=$(OWN_JOB_THREADS) OWN_SIM_THREADS=$(OWN_JOB_THREADS))

# minutes: the sign-offs of r28 and the own checks measured with the memory; release 1.1's own checks
# go first among theirs, since the standby bad case reads its activity
signoff_pool_1_4:
	mkdir -p $(SIGNOFF_POOL_DIR)
	rm -f $(SIGNOFF_JOBS)
	@$(call signoff_job,mre_slice,$(SIGNOFF_CONFIG),30) \
	$(call signoff_job,mre_slice_eco1,$(ECO1_SIGNOFF_CONFIG),47) \
	$(call signoff_job,mre_slice_1g,$(GRADE1G_SIGNOFF_CONFIG),47) \
	$(call signoff_job,mre_slice_lp,signoff/mre_slice_lp.toml,49) \
	$(call signoff_job,mre_slice_1g_lp,signoff/mre_slice_1g_lp.toml,51) \
	$(call signoff_job,mre_slice_sp,signoff/mre_slice_sp.toml,36) \
	$(call signoff_job,mre_slice_1g_sp,signoff/mre_slice_1g_sp.toml,34) \
	$(call signoff_job,mre_slice_eco2,signoff/mre_slice_eco2.toml,47) \
	$(call signoff_job,mre_slice_1g_eco2,signoff/mre_slice_1g_eco2.toml,47) \
	$(call own_job,mre_slice_eco1,eco1_own_checks,31) \
	$(call own_job,mre_slice,own_checks,31) \
	$(call own_job,mre_slice_1g,grade1g_own_checks,31) \
	$(call own_job,mre_slice_lp,lp_own_checks,31) \
	$(call own_job,mre_slice_1g_lp,lp1g_own_checks,31) \
	$(call own_job,mre_slice_sp,sp_own_checks,31) \
	$(call own_job,mre_slice_1g_sp,sp1g_own_checks,31) \
	$(call own_job,mre_slice_eco2,eco2_own_checks,31) \
	$(call own_job,mre_slice_1g_eco2,eco2_1g_own_checks,31) \
	$(call pool_job,lp_standby_bad,mre_slice_lp,1,2,3,mre_slice_eco1_own,$(MAKE) --no-print-directory lp_standby_bad) \
	$(foreach stage,$(SIGNOFF_FOOTPRINTS),\
	  $(call pool_job,$(stage),-,1,1,1,-,$(MAKE) --no-print-directory $(stage)))
	$(PYTHON) scripts/job_pool.py $(SIGNOFF_JOBS) --threads $(SIGNOFF_POOL_THREADS) --memory $(SIGNOFF_POOL_MEMORY) \
	  --logs $(SIGNOFF_POOL_DIR)/jobs --table $(SIGNOFF_POOL_DIR)/jobs_table.tsv

# the sources, the kit and the shared synthesis come first; then the layouts of the releases up to 1.3
# and those of release 1.4 side by side as two serial makes (a shared job server would let the stock
# flow's steps race), each stage at the thread count that made its released layout; then the pool. The
# pool runs whatever the layouts gave, so that one run shows every miss, and the run fails on any miss.
# This rebuilds and signs off releases 1.0 to 1.4 with their ECO stages; release 1.5 does not need it.
signoff_1_4:
	rm -rf $(SIGNOFF_FRESH)
	@echo "== signoff start $$(date +%H:%M:%S)"
	for stage in kit eco1_sources grade1g_sources lp1g_sources eco2_sources lp1g_synth $(LP_TABLE); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done
	mkdir -p $(BUILD)/signoff
	@status=0; \
	echo "== signoff layouts $$(date +%H:%M:%S)"; \
	$(MAKE) --no-print-directory signoff_releases & releases=$$!; \
	$(MAKE) --no-print-directory signoff_14 & release_14=$$!; \
	wait $$releases || { status=1; echo "layouts of releases 1.0 to 1.3: FAIL (build/signoff/releases.log)"; }; \
	wait $$release_14 || { status=1; echo "layouts of release 1.4: FAIL (build/signoff/release_14.log)"; }; \
	grep -h -E '^== signoff' $(BUILD)/signoff/releases.log $(BUILD)/signoff/release_14.log; \
	echo "== signoff pool $$(date +%H:%M:%S)"; \
	$(MAKE) --no-print-directory signoff_pool_1_4 || status=1; \
	echo "== signoff end $$(date +%H:%M:%S)"; \
	exit $$status

signoff_releases:
	@{ for stage in $(SIGNOFF_STAGES); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done; } > $(BUILD)/signoff/releases.log 2>&1

signoff_14:
	@{ for stage in $(SIGNOFF_STAGES_14); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage FLOW_THREADS=$(SIGNOFF_THREADS_14) || exit 1; \
	done; } > $(BUILD)/signoff/release_14.log 2>&1

# Release 1.5: the mended RTL's layouts of both grades side by side at 7 threads each, then the layouts
# of releases 1.0 and 1.2 at 8 threads, as their DEFs were made, whose abstracts are the released slot
# of each grade; then the pool of both sign-offs with --record, both sets of own checks and both
# abstract comparisons. No ECO stage runs.
SIGNOFF_STAGES_SLOT = synth groute final views grade1g_synth grade1g_final grade1g_views
SIGNOFF_STAGES_FIX = fix_synth fix_final fix fix_views
SIGNOFF_STAGES_FIX1G = fix1g_synth fix1g_final fix1g fix1g_views
SIGNOFF_THREADS_15 = 7
SIGNOFF_FRESH_15 = $(KIT_DIR) $(SYNTH_DIR) $(FLOW_BUILD) $(VIEWS_DIR) $(BUILD)/1g $(BUILD)/eco1 $(BUILD)/lp $(BUILD)/1g_lp \
  $(BUILD)/eco2 $(BUILD)/1g_eco2 $(BUILD)/fix $(BUILD)/1g_fix

.PHONY: signoff signoff_pool signoff_slot signoff_fix signoff_fix1g

# two sign-offs at 6 threads and the own checks at one fill the 15 threads; minutes and memory as
# measured in r30 (sign-offs 25.8 and 26.3 min, peaks 16.4 and 16.2 GiB; own checks 15.0 min, 1.6 GiB)
signoff_pool: SIGNOFF_JOB_THREADS = 6
signoff_pool: SIGNOFF_JOB_MEMORY = 17
signoff_pool:
	mkdir -p $(SIGNOFF_POOL_DIR)
	rm -f $(SIGNOFF_JOBS)
	@$(call signoff_job,mre_slice_fix,signoff/mre_slice_fix.toml,26) \
	$(call signoff_job,mre_slice_1g_fix,signoff/mre_slice_1g_fix.toml,26) \
	$(call own_job,mre_slice_fix,fix_own_checks,15) \
	$(call own_job,mre_slice_1g_fix,fix1g_own_checks,15) \
	$(call pool_job,fix_footprint,-,1,1,1,-,$(MAKE) --no-print-directory fix_footprint) \
	$(call pool_job,fix1g_footprint,-,1,1,1,-,$(MAKE) --no-print-directory fix1g_footprint)
	$(PYTHON) scripts/job_pool.py $(SIGNOFF_JOBS) --threads $(SIGNOFF_POOL_THREADS) --memory $(SIGNOFF_POOL_MEMORY) \
	  --logs $(SIGNOFF_POOL_DIR)/jobs --table $(SIGNOFF_POOL_DIR)/jobs_table.tsv

signoff:
	rm -rf $(SIGNOFF_FRESH_15)
	@echo "== signoff start $$(date +%H:%M:%S)"
	for stage in kit fix_sources $(LP_TABLE); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done
	mkdir -p $(BUILD)/signoff
	@status=0; \
	echo "== signoff layouts $$(date +%H:%M:%S)"; \
	$(MAKE) --no-print-directory signoff_fix & fix=$$!; \
	$(MAKE) --no-print-directory signoff_fix1g & fix1g=$$!; \
	wait $$fix || { status=1; echo "layout of mre_slice_fix: FAIL (build/signoff/fix.log)"; }; \
	wait $$fix1g || { status=1; echo "layout of mre_slice_1g_fix: FAIL (build/signoff/fix1g.log)"; }; \
	$(MAKE) --no-print-directory signoff_slot || { status=1; echo "layouts of the released slot: FAIL (build/signoff/slot.log)"; }; \
	grep -h -E '^== signoff' $(BUILD)/signoff/fix.log $(BUILD)/signoff/fix1g.log $(BUILD)/signoff/slot.log; \
	echo "== signoff pool $$(date +%H:%M:%S)"; \
	$(MAKE) --no-print-directory signoff_pool || status=1; \
	echo "== signoff end $$(date +%H:%M:%S)"; \
	exit $$status

signoff_slot:
	@{ for stage in $(SIGNOFF_STAGES_SLOT); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done; } > $(BUILD)/signoff/slot.log 2>&1

signoff_fix:
	@{ for stage in $(SIGNOFF_STAGES_FIX); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage FLOW_THREADS=$(SIGNOFF_THREADS_15) || exit 1; \
	done; } > $(BUILD)/signoff/fix.log 2>&1

signoff_fix1g:
	@{ for stage in $(SIGNOFF_STAGES_FIX1G); do \
	  echo "== signoff stage $$stage $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$stage FLOW_THREADS=$(SIGNOFF_THREADS_15) || exit 1; \
	done; } > $(BUILD)/signoff/fix1g.log 2>&1
