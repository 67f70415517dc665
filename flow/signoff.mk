SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)

# every release's stages in order, since each reads the last one's files: release 1.0, ECO 1 on its
# routed database, the 1 GHz grade, whose frozen check and abstract compare against 1.0, and the two
# configurations of release 1.3. They run at 8 threads, as their recorded runs did.
SIGNOFF_STAGES = synth groute final views eco1_synth eco1 eco1_views grade1g_synth grade1g_final grade1g_views \
  grade1g_footprint lp lp_views lp_footprint lp1g_final lp1g lp1g_views lp1g_footprint

# release 1.4: both bases with their swap stages, and ECO 2 on each, at 7 threads beside them
SIGNOFF_STAGES_14 = sp_synth sp_final sp sp_views sp1g_final sp1g sp1g_views eco2_synth eco2_1g_synth eco2 eco2_views \
  eco2_1g eco2_1g_views
SIGNOFF_THREADS_14 = 7

SIGNOFF_FRESH = $(KIT_DIR) $(SYNTH_DIR) $(FLOW_BUILD) $(VIEWS_DIR) $(BUILD)/eco1 $(BUILD)/1g $(BUILD)/lp $(BUILD)/1g_lp \
  $(BUILD)/sp $(BUILD)/1g_sp $(BUILD)/eco2 $(BUILD)/1g_eco2

.PHONY: signoff signoff_releases signoff_14

# the sources, the kit and the shared synthesis come first; then the releases up to 1.3 and release 1.4
# go side by side as two serial makes (a shared job server would let the stock flow's steps race), each signing off its own configurations once its layouts stand, and the project's own
# checks run whatever the sign-off command says, so that one run shows every miss. The abstracts of
# release 1.4 are compared with the released slot's once both sides are done.
signoff:
	rm -rf $(SIGNOFF_FRESH)
	for stage in kit eco1_sources grade1g_sources lp1g_sources eco2_sources lp1g_synth $(LP_TABLE); do \
	  echo "== signoff stage $$stage"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) --no-print-directory signoff_releases & releases=$$!; \
	$(MAKE) --no-print-directory signoff_14 & release_14=$$!; \
	wait $$releases || status=1; \
	wait $$release_14 || status=1; \
	for stage in sp_footprint sp1g_footprint eco2_footprint eco2_1g_footprint; do \
	  $(MAKE) --no-print-directory $$stage || status=1; \
	done; \
	grep -h -E '^(== signoff|SIGNOFF)' $(BUILD)/signoff/releases.log $(BUILD)/signoff/release_14.log; \
	exit $$status

signoff_releases:
	@{ status=0; \
	for stage in $(SIGNOFF_STAGES); do \
	  echo "== signoff stage $$stage"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mre_slice_eco1 --record || status=1; \
	$(MAKE) --no-print-directory eco1_own_checks || status=1; \
	$(SIGNOFF) run $(GRADE1G_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mre_slice_1g --record || status=1; \
	$(MAKE) --no-print-directory grade1g_own_checks || status=1; \
	$(SIGNOFF) run signoff/mre_slice_lp.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mre_slice_lp --record || status=1; \
	$(MAKE) --no-print-directory lp_own_checks || status=1; \
	$(MAKE) --no-print-directory lp_standby_bad || status=1; \
	$(SIGNOFF) run signoff/mre_slice_1g_lp.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mre_slice_1g_lp --record || status=1; \
	$(MAKE) --no-print-directory lp1g_own_checks || status=1; \
	exit $$status; } > $(BUILD)/signoff/releases.log 2>&1

signoff_14:
	@{ status=0; \
	for stage in $(SIGNOFF_STAGES_14); do \
	  echo "== signoff stage $$stage"; \
	  $(MAKE) --no-print-directory $$stage FLOW_THREADS=$(SIGNOFF_THREADS_14) || exit 1; \
	done; \
	for name in sp 1g_sp eco2 1g_eco2; do \
	  $(SIGNOFF) run signoff/mre_slice_$$name.toml -j $(SIGNOFF_THREADS_14) --out $(BUILD)/signoff/mre_slice_$$name --record \
	    || status=1; \
	done; \
	for check in sp_own_checks sp1g_own_checks eco2_own_checks eco2_1g_own_checks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status; } > $(BUILD)/signoff/release_14.log 2>&1
