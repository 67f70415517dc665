SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)
SIGNOFF_STAGES = kit synth groute final views eco1_sources eco1_synth eco1 eco1_views \
  grade1g_sources grade1g_synth grade1g_final grade1g_views grade1g_footprint \
  lp lp_views lp_footprint lp1g_sources lp1g_final lp1g lp1g_views lp1g_footprint
SIGNOFF_FRESH = $(KIT_DIR) $(SYNTH_DIR) $(FLOW_BUILD) $(VIEWS_DIR) $(BUILD)/eco1 $(BUILD)/1g $(BUILD)/lp $(BUILD)/1g_lp

.PHONY: signoff

# every stage is rebuilt in order, since each reads the last one's files: release 1.0, ECO 1 on its
# routed database, the 1 GHz grade, whose frozen check and abstract compare against 1.0, and the two
# configurations of release 1.3, the swaps on 1.1 and the grade's new layout with its swaps. Each is
# signed off with its own configuration, one after the other, and the project's own checks run
# whatever the sign-off command says, so that one run shows every miss. The standby check's bad case
# reads 1.1's activity, which its own checks make.
signoff:
	rm -rf $(SIGNOFF_FRESH)
	for stage in $(SIGNOFF_STAGES); do \
	  echo "== signoff stage $$stage"; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done
	status=0; \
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
	exit $$status
