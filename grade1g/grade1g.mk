# The 1 GHz speed grade, mre_slice_1g: the function of release 1.1 (the released RTL and bench with
# ECO 1's patches) built anew at 1.000 ns, in build/1g. rtl/ and tb/ are never edited: the grade reads
# ECO 1's patched copy of the RTL, and a copy of ECO 1's patched bench with the grade's own patch.
# Every stage is the 900 MHz grade's, run with the grade's netlist, constraints, layout settings and
# folders, which the variables below name.

GRADE1G_DIR = $(BUILD)/1g
GRADE1G_DESIGN = grade1g/mre_slice_1g.json
GRADE1G_SDC = constraints/mre_slice_1g_func.sdc
GRADE1G_CONFIG ?= grade1g/config.mk
GRADE1G_TB_PATCHES = grade1g/grade1g_tb.patch
GRADE1G_SOURCES = $(GRADE1G_DIR)/sources.done
GRADE1G_SIGNOFF_CONFIG = signoff/mre_slice_1g.toml
GRADE1G_FLOW = $(abspath $(GRADE1G_DIR))/flow

GRADE1G_VARS = SYNTH_DIR=$(GRADE1G_DIR)/synth RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_SDC=$(GRADE1G_SDC) \
  FLOW_BUILD=$(GRADE1G_FLOW) FLOW_NETLIST=$(abspath $(GRADE1G_DIR))/synth/$(TOP).v \
  FLOW_SDC=$(abspath $(GRADE1G_SDC)) FLOW_CONFIG=$(abspath $(GRADE1G_CONFIG)) \
  VIEWS_DIR=$(GRADE1G_DIR)/views OWN_FINAL=$(GRADE1G_FLOW)/$(TOP)_final OWN_BUILD=$(GRADE1G_DIR)/own \
  OWN_SDC=$(GRADE1G_SDC) VIEWS_FUNC_SDC=$(GRADE1G_SDC) \
  OWN_RTL=$(ECO1_DIR)/rtl OWN_TB=$(GRADE1G_DIR)/tb VIEWS_MODEL_CORNERS="SS_aged TT FF"

.PHONY: grade1g_sources grade1g_constraints grade1g_constraints_check grade1g_constraints_check_bad

# the bench: ECO 1's patched copy with the grade's patch on top
grade1g_sources: $(GRADE1G_SOURCES)

$(GRADE1G_SOURCES): $(ECO1_SOURCES) $(GRADE1G_TB_PATCHES)
	rm -rf $(GRADE1G_DIR)/tb
	mkdir -p $(GRADE1G_DIR)
	cp -r $(ECO1_DIR)/tb $(GRADE1G_DIR)/
	for patch in $(GRADE1G_TB_PATCHES); do \
	  patch -d $(GRADE1G_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# the grade's functional constraints are written from the 900 MHz grade's, and committed
GRADE1G_DERIVE = $(PYTHON) constraints/derive_grade.py constraints/$(TOP)_func.sdc --period-ps 1000

grade1g_constraints:
	$(GRADE1G_DERIVE) --out $(GRADE1G_SDC)

grade1g_constraints_check:
	@$(GRADE1G_DERIVE) --out $(GRADE1G_SDC) --check

# the check must fail on a copy that was not written again after a change of the source
grade1g_constraints_check_bad:
	@mkdir -p $(GRADE1G_DIR)
	@sed 's/-max 555 /-max 560 /' $(GRADE1G_SDC) > $(GRADE1G_DIR)/stale.sdc
	@! cmp -s $(GRADE1G_SDC) $(GRADE1G_DIR)/stale.sdc || { echo "the stale copy was not changed"; exit 1; }
	@! $(GRADE1G_DERIVE) --out $(GRADE1G_DIR)/stale.sdc --check
	@echo "the constraints check fails on a stale copy as expected"

# the stages and reports of the 900 MHz grade, run for this grade as grade1g_synth, grade1g_final and so on
GRADE1G_STAGES = synth floorplan place groute cts route_global route final views picture check_flow check_floorplan equiv-place \
  placed_paths worst_paths own_checks $(OWN_CHECKS)
GRADE1G_TARGETS = $(addprefix grade1g_,$(GRADE1G_STAGES))

.PHONY: $(GRADE1G_TARGETS)

$(GRADE1G_TARGETS): grade1g_%: eco1_sources
	$(MAKE) --no-print-directory $* $(GRADE1G_VARS)

# function checks of the grade, beside those of 1.0 and 1.1
GRADE1G_CI_CHECKS ?= lock,design,bench

.PHONY: ci-grade1g-function

ci-grade1g-function: kit grade1g_sources
	$(SIGNOFF) run $(GRADE1G_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(GRADE1G_CI_CHECKS) --out build/signoff/ci_grade1g_function

# the grade's abstract against the 900 MHz grade's: the same footprint, so that one slot takes either
GRADE1G_LEF = $(GRADE1G_DIR)/views/$(TOP).lef
GRADE1G_FOOTPRINT = $(GRADE1G_DIR)/views/work/footprint.log

.PHONY: grade1g_footprint grade1g_footprint_bad

grade1g_footprint: $(VIEWS_DIR)/$(TOP).lef
	@test -f $(GRADE1G_LEF) || { echo "$(GRADE1G_LEF) is missing: make grade1g_views first"; exit 1; }
	@$(VIEWS_PYTHON) flow/views_lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(GRADE1G_LEF) --top $(TOP) > $(GRADE1G_FOOTPRINT) 2>&1; \
	  status=$$?; cat $(GRADE1G_FOOTPRINT); exit $$status

# the check must fail on a copy of the grade's abstract with one pin moved by a track
grade1g_footprint_bad: $(VIEWS_DIR)/$(TOP).lef
	@test -f $(GRADE1G_LEF) || { echo "$(GRADE1G_LEF) is missing: make grade1g_views first"; exit 1; }
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/views_lef_check/break_lef.py $(GRADE1G_LEF) $(GRADE1G_DIR)/views/work/moved_pin.lef \
	  --pin 'crd_return[0]' --layer M3
	-@$(VIEWS_PYTHON) flow/views_lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(GRADE1G_DIR)/views/work/moved_pin.lef --top $(TOP) \
	  > $(GRADE1G_DIR)/views/work/footprint_bad.log 2>&1
	$(call expect_failure,$(GRADE1G_DIR)/views/work/footprint_bad.log,$(VIEWS_CASES)/views_lef_compare/expected.txt)

# the routed grade with its placement density, and the congestion map of its placement stage's global
# route, for doc/
.PHONY: grade1g_pictures

grade1g_pictures:
	test -f $(GRADE1G_FLOW)/$(TOP)_final.def || { echo "no routed grade: make grade1g_final first"; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(GRADE1G_FLOW)/$(TOP)_final.def PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(CURDIR)/doc/layout_1g.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_density.tcl \
	  > $(GRADE1G_FLOW)/layout_picture.log 2>&1 || { tail -20 $(GRADE1G_FLOW)/layout_picture.log; exit 1; }
	$(MAKE) --no-print-directory grade1g_groute
	$(MAKE) --no-print-directory grade1g_picture
	cp $(GRADE1G_FLOW)/$(TOP)_congestion.png doc/congestion_1g.png
