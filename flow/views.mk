VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_FINAL = $(FLOW_BUILD)/$(TOP)_final
VIEWS_CORNERS = SS_aged TT FF
VIEWS_MODES = func shift
VIEWS_THREADS ?= 4
VIEWS_STA ?= sta
VIEWS_OPENROAD ?= openroad
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_ROUTER = $(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_TIMER = $(VIEWS_STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_READER = $(VIEWS_OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CASES = tests/cases
VIEWS_ENV = VIEWS_TOP=$(TOP) VIEWS_ODB=$(VIEWS_FINAL).odb VIEWS_RULES=$(VIEWS_RULES)

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_$(corner).pass)
VIEWS_MODEL_CORNERS = SS_aged FF
VIEWS_CLOCK_NETS = $(VIEWS_DIR)/$(TOP)_clock_nets.rpt

# the kit's library lists, read once the kit is built
views_kit = $(shell sed -n 's/^$(1) = //p' $(KIT_DIR)/kit.mk)
views_libs_SS_aged = $(call views_kit,KIT_SS_AGED_LIBS) $(call views_kit,KIT_MACRO_LIBS)
views_libs_TT = $(call views_kit,KIT_TT_LIBS) $(call views_kit,KIT_MACRO_LIBS)
views_libs_FF = $(call views_kit,KIT_FF_LIBS) $(call views_kit,KIT_MACRO_LIBS)

.PHONY: views views_model_check views_lef_check views_model_check_bad views_lef_check_bad views_lef_read_bad \
  views_gds_read_bad views_clock_nets_bad views_bad
.NOTPARALLEL: views views_bad

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_CHECKS) \
  $(VIEWS_WORK)/lef_read.pass $(VIEWS_WORK)/gds_read.pass views_lef_check views_model_check $(VIEWS_CLOCK_NETS)
	@grep -h -E '^(PASS|FAIL|gds|spef|liberty)' $(VIEWS_WORK)/lef.log $(VIEWS_WORK)/gds.log $(VIEWS_WORK)/check_*.log
	@grep -h -E '^(lef read|gds read|PASS lef|PASS gds)' $(VIEWS_WORK)/lef_read.log $(VIEWS_WORK)/gds_read.log
	@grep -h -E '^(clock nets|worst transition|trunk nets|nets outside|parasitics)' $(VIEWS_WORK)/clock_nets.log
	@ls -l $(VIEWS_DIR) | grep -v -e '^total' -e ' work$$'

$(VIEWS_FINAL).odb $(VIEWS_FINAL).gds $(VIEWS_FINAL).v:
	@echo "$@ is missing: the routed design comes from make final"; exit 1

$(VIEWS_WORK)/:
	mkdir -p $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_FINAL).odb flow/views_lef.tcl | $(VIEWS_WORK)/
	@echo "views: abstract $@"
	@$(VIEWS_ENV) VIEWS_LEF=$@ $(VIEWS_ROUTER) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
	  && grep -q '^PASS lef' $(VIEWS_WORK)/lef.log || { rm -f $@; tail -20 $(VIEWS_WORK)/lef.log; exit 1; }

# the level above joins its wires to the pin shapes of the top cell, so each must lie on drawn metal
# (ASAP7 datatype 0) as well as on the pin purpose (251). The flow's GDS has both, and a copy that
# lacks the drawing gets it from the pins.
define VIEWS_GDS_PINS
import shutil, sys
import klayout.db as db

source, target, lef = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
ports = {line.split()[1] for line in open(lef) if line.startswith("  PIN ")}
labels = set()
added = 0
for metal in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pins = db.Region(top.shapes(layout.layer(metal, 251)))
    missing = pins - db.Region(top.begin_shapes_rec_overlapping(layout.layer(metal, 0), pins.bbox()))
    if not missing.is_empty():
        top.shapes(layout.layer(metal, 0)).insert(missing)
        added += missing.count()
    labels |= {shape.text_string for shape in top.shapes(layout.layer(metal, 2)).each() if shape.is_text()}
unlabelled = sorted(ports - labels)
for name in unlabelled:
    print("FAIL gds: no label for port", name)
if unlabelled:
    sys.exit(1)
if added:
    layout.write(target)
else:
    shutil.copyfile(source, target)
print("gds:", len(ports), "ports labelled in", top.name + ",", added, "pin shapes added to drawn metal")
print("PASS gds")
endef
export VIEWS_GDS_PINS

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FINAL).gds $(VIEWS_DIR)/$(TOP).lef
	@echo "views: layout $@"
	@$(VIEWS_PYTHON) -c "$$VIEWS_GDS_PINS" $< $@ $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_WORK)/gds.log 2>&1 \
	  && grep -q '^PASS gds' $(VIEWS_WORK)/gds.log || { rm -f $@; tail -20 $(VIEWS_WORK)/gds.log; exit 1; }

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_FINAL).v | $(VIEWS_WORK)/
	cp $< $@

# the constraints of each mode as the routed design resolves them, with no script of their own.
# A speed grade names its own functional constraints.
VIEWS_FUNC_SDC ?= constraints/$(TOP)_func.sdc
views_mode_sdc = $(if $(filter func,$(1)),$(VIEWS_FUNC_SDC),constraints/$(TOP)_$(1).sdc)

define views_sdc_rule
$(VIEWS_DIR)/$(TOP)_$(1).sdc: $(call views_mode_sdc,$(1)) $(VIEWS_FINAL).odb $(KIT_DIR)/kit.mk flow/views_sdc.tcl | $(VIEWS_WORK)/
	@echo "views: constraints $$@"
	@$$(VIEWS_ENV) VIEWS_MODE_SDC=$$< VIEWS_SDC=$$@ \
	  VIEWS_CORNER_LIBS="$$(foreach corner,$$(VIEWS_CORNERS),$$(corner) {$$(views_libs_$$(corner))})" \
	  $$(VIEWS_ROUTER) flow/views_sdc.tcl > $$(VIEWS_WORK)/sdc_$(1).log 2>&1 || { rm -f $$@; tail -20 $$(VIEWS_WORK)/sdc_$(1).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

# the timing models take the functional constraints without the port drivers
$(VIEWS_WORK)/model.sdc: $(VIEWS_FUNC_SDC) | $(VIEWS_WORK)/
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_FINAL).odb $(KIT_DIR)/kit.mk $(VIEWS_WORK)/model.sdc flow/views_corner.tcl
	@echo "views: timing model and parasitics at $*"
	@$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(views_libs_$*)" VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEWS_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  $(VIEWS_ROUTER) flow/views_corner.tcl > $(VIEWS_WORK)/corner_$*.log 2>&1 \
	  || { rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef; tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }

# each corner's views read back in the static timer against the hand-off netlist and constraints
$(VIEWS_WORK)/check_%.pass: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP).v $(VIEWS_SDC) $(KIT_DIR)/kit.mk \
  flow/views_check.tcl flow/views_read.tcl
	@rm -f $@
	@echo "views: check of $* in the static timer"
	@VIEWS_TOP=$(TOP) VIEWS_CORNER=$* VIEWS_LIBS="$(views_libs_$*)" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib \
	  VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc VIEWS_OTHER_SDC="$(filter-out %_func.sdc,$(VIEWS_SDC))" \
	  $(VIEWS_STA) -no_init -no_splash -exit flow/views_check.tcl > $(VIEWS_WORK)/check_$*.log 2>&1 \
	  || { tail -40 $(VIEWS_WORK)/check_$*.log; exit 1; }
	@test "$$(tail -1 $(VIEWS_WORK)/check_$*.log)" = "PASS views $*" \
	  || { tail -20 $(VIEWS_WORK)/check_$*.log; exit 1; }
	@touch $@

# the abstract after the technology in the router that a parent uses, and the layout in KLayout
$(VIEWS_WORK)/lef_read.pass: $(VIEWS_DIR)/$(TOP).lef flow/views_lef_read.tcl
	@rm -f $@
	@echo "views: abstract read back"
	@$(call views_lef_read,$<,$(VIEWS_WORK)/lef_read.log) || { tail -20 $(VIEWS_WORK)/lef_read.log; exit 1; }
	@touch $@

views_lef_read = VIEWS_TOP=$(TOP) VIEWS_LEF=$(1) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) $(VIEWS_READER) flow/views_lef_read.tcl > $(2) 2>&1 \
	&& test "$$(tail -1 $(2))" = PASS

$(VIEWS_WORK)/gds_read.pass: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef flow/views_gds_read.py
	@rm -f $@
	@echo "views: layout read back"
	@$(VIEWS_PYTHON) flow/views_gds_read.py $< $(VIEWS_DIR)/$(TOP).lef $(TOP) > $(VIEWS_WORK)/gds_read.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/gds_read.log; exit 1; }
	@touch $@

# the abstract's pins and obstructions against the routed layout
views_lef_check: $(VIEWS_WORK)/lef_check.pass
	@grep -E '^(pins|supplies|obstruction|PASS views)' $(VIEWS_WORK)/lef_check.log

# The DEF is the final stage's own target, so it is named by its database and only tested here, or a
# missing routed stage would start the layout again.
views_need_def = test -f $(VIEWS_FINAL).def || { echo "$(VIEWS_FINAL).def is missing: the routed design comes from make final"; exit 1; }

$(VIEWS_WORK)/lef_check.pass: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_FINAL).odb flow/views_lef_check.py
	@rm -f $@
	@$(views_need_def)
	@echo "views: abstract against the layout"
	@$(VIEWS_PYTHON) flow/views_lef_check.py $< $(VIEWS_FINAL).def --top $(TOP) > $(VIEWS_WORK)/lef_check.log 2>&1 \
	  || { grep -E '^(pins|supplies|obstruction|FAIL)' $(VIEWS_WORK)/lef_check.log; exit 1; }
	@touch $@

# the timing model against the block's own netlist and parasitics, at the slow and the fast corner
VIEWS_MODEL_WORK = $(VIEWS_WORK)/model
VIEWS_MODEL_WRAPPER = $(TOP)_wrapper

views_model_check: $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_WORK)/model_check_$(corner).pass)
	@cat $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_WORK)/model_check_$(corner).log)

$(VIEWS_MODEL_WORK)/:
	mkdir -p $@

$(VIEWS_MODEL_WORK)/wrapper.v: $(VIEWS_DIR)/$(TOP).v flow/views_model_check.py | $(VIEWS_MODEL_WORK)/
	@$(VIEWS_PYTHON) flow/views_model_check.py wrapper $< $@ --top $(TOP) --wrapper $(VIEWS_MODEL_WRAPPER)

# block or model side of one corner: $(1) side, $(2) corner, $(3) figures, with the netlist, top and
# model or parasitics after them
views_model_timing = VIEWS_SIDE=$(1) VIEWS_LIBS="$(views_libs_$(2))" VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
	VIEWS_FIGURES=$(3) VIEWS_NETLIST=$(4) VIEWS_NETLIST_TOP=$(5) VIEWS_LIB=$(6) VIEWS_SPEF=$(6) \
	$(VIEWS_TIMER) flow/views_model_timing.tcl > $(basename $(3)).log 2>&1 \
	&& test "$$(tail -1 $(basename $(3)).log)" = "PASS $(1) timing" || { rm -f $(3); tail -20 $(basename $(3)).log; exit 1; }

# the figures stay for a look at a failed comparison
.SECONDARY: $(VIEWS_MODEL_WORK)/wrapper.v $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_MODEL_WORK)/block_$(corner).txt \
  $(VIEWS_MODEL_WORK)/model_$(corner).txt)

VIEWS_MODEL_TIMING_INPUTS = $(VIEWS_WORK)/model.sdc $(KIT_DIR)/kit.mk flow/views_model_timing.tcl flow/views_read.tcl

$(VIEWS_MODEL_WORK)/block_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_MODEL_TIMING_INPUTS) | $(VIEWS_MODEL_WORK)/
	@echo "views: block timing at $*"
	@$(call views_model_timing,block,$*,$@,$(VIEWS_DIR)/$(TOP).v,$(TOP),$(VIEWS_DIR)/$(TOP)_$*.spef)

$(VIEWS_MODEL_WORK)/model_%.txt: $(VIEWS_MODEL_WORK)/wrapper.v $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_MODEL_TIMING_INPUTS)
	@echo "views: model timing at $*"
	@$(call views_model_timing,model,$*,$@,$<,$(VIEWS_MODEL_WRAPPER),$(VIEWS_DIR)/$(TOP)_$*.lib)

views_model_compare = $(VIEWS_PYTHON) flow/views_model_check.py compare --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) \
	--corner $(1) --block $(2) --model $(3) > $(4) 2>&1

$(VIEWS_WORK)/model_check_%.pass: $(VIEWS_MODEL_WORK)/block_%.txt $(VIEWS_MODEL_WORK)/model_%.txt flow/views_model_check.py
	@rm -f $@
	@$(call views_model_compare,$*,$<,$(VIEWS_MODEL_WORK)/model_$*.txt,$(VIEWS_WORK)/model_check_$*.log) \
	  || { cat $(VIEWS_WORK)/model_check_$*.log; exit 1; }
	@touch $@

# the clock nets of the routed block at the slow corner, from the hand-off parasitics
$(VIEWS_CLOCK_NETS): $(VIEWS_FINAL).odb $(VIEWS_DIR)/$(TOP)_SS_aged.spef $(VIEWS_DIR)/$(TOP)_func.sdc $(KIT_DIR)/kit.mk \
  flow/views_clock_nets.tcl scripts/read_final.tcl
	@$(views_need_def)
	@echo "views: clock nets"
	@$(call views_clock_nets,$(VIEWS_DIR)/$(TOP)_func.sdc,$(VIEWS_WORK)/clock_nets.rpt,$(VIEWS_WORK)/clock_nets.log) \
	  || { grep -E '^(clock net|worst|trunk nets|nets outside|error|FAIL)' $(VIEWS_WORK)/clock_nets.log; exit 1; }
	@cp $(VIEWS_WORK)/clock_nets.rpt $@

views_clock_nets = PLATFORM_DIR=$(VIEWS_PLATFORM) OWN_DEF=$(VIEWS_FINAL).def VIEWS_CORNER=SS_aged VIEWS_LIBS="$(views_libs_SS_aged)" \
	VIEWS_SDC=$(1) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_SS_aged.spef VIEWS_REPORT=$(2) $(VIEWS_READER) flow/views_clock_nets.tcl > $(3) 2>&1

# bad cases: each check must fail on a known fault with the lines of its case's expected.txt
VIEWS_BAD = $(VIEWS_WORK)/bad

$(VIEWS_BAD)/:
	mkdir -p $@

# the slow model with the credit inputs' setup 50 ps short
views_model_check_bad: $(VIEWS_MODEL_WORK)/block_SS_aged.txt $(VIEWS_MODEL_WORK)/wrapper.v $(VIEWS_DIR)/$(TOP)_SS_aged.lib \
  $(VIEWS_MODEL_TIMING_INPUTS) | $(VIEWS_BAD)/
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/views_model_check/shift_setup.py $(VIEWS_DIR)/$(TOP)_SS_aged.lib $(VIEWS_BAD)/$(TOP)_SS_aged.lib \
	  --pins 'crd_return*' --shift -50
	@$(call views_model_timing,model,SS_aged,$(VIEWS_BAD)/model_SS_aged.txt,$(VIEWS_MODEL_WORK)/wrapper.v,$(VIEWS_MODEL_WRAPPER),$(VIEWS_BAD)/$(TOP)_SS_aged.lib)
	-@$(call views_model_compare,SS_aged,$<,$(VIEWS_BAD)/model_SS_aged.txt,$(VIEWS_BAD)/model_check.log)
	@grep -E '^(crd_return|largest|FAIL)' $(VIEWS_BAD)/model_check.log
	$(call expect_failure,$(VIEWS_BAD)/model_check.log,$(VIEWS_CASES)/views_model_check/expected.txt)

# the abstract with one pin moved and the M3 obstruction gone
views_lef_check_bad: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_FINAL).odb flow/views_lef_check.py | $(VIEWS_BAD)/
	@$(views_need_def)
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/views_lef_check/break_lef.py $< $(VIEWS_BAD)/lef_check.lef --pin 'crd_return[0]' --layer M3
	-@$(VIEWS_PYTHON) flow/views_lef_check.py $(VIEWS_BAD)/lef_check.lef $(VIEWS_FINAL).def --top $(TOP) > $(VIEWS_BAD)/lef_check.log 2>&1
	@grep -E '^(pins|obstruction M3|FAIL)' $(VIEWS_BAD)/lef_check.log
	$(call expect_failure,$(VIEWS_BAD)/lef_check.log,$(VIEWS_CASES)/views_lef_check/expected.txt)

# the abstract with one pin on a layer that the technology lacks
views_lef_read_bad: $(VIEWS_DIR)/$(TOP).lef flow/views_lef_read.tcl | $(VIEWS_BAD)/
	sed '0,/LAYER M5 ;/s//LAYER M55 ;/' $< > $(VIEWS_BAD)/lef_read.lef
	-@$(call views_lef_read,$(VIEWS_BAD)/lef_read.lef,$(VIEWS_BAD)/lef_read.log)
	@grep -E '^(lef read|FAIL)' $(VIEWS_BAD)/lef_read.log | head -5
	$(call expect_failure,$(VIEWS_BAD)/lef_read.log,$(VIEWS_CASES)/views_lef_read/expected.txt)

# the layout with one element's end record dropped
views_gds_read_bad: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef flow/views_gds_read.py | $(VIEWS_BAD)/
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/views_gds_read/drop_endel.py $< $(VIEWS_BAD)/gds_read.gds
	-@$(VIEWS_PYTHON) flow/views_gds_read.py $(VIEWS_BAD)/gds_read.gds $(VIEWS_DIR)/$(TOP).lef $(TOP) > $(VIEWS_BAD)/gds_read.log 2>&1
	@grep -E '^(gds read|FAIL)' $(VIEWS_BAD)/gds_read.log
	$(call expect_failure,$(VIEWS_BAD)/gds_read.log,$(VIEWS_CASES)/views_gds_read/expected.txt)

# the clock ports driven with a slow edge
views_clock_nets_bad: $(VIEWS_FINAL).odb $(VIEWS_DIR)/$(TOP)_SS_aged.spef $(KIT_DIR)/kit.mk flow/views_clock_nets.tcl | $(VIEWS_BAD)/
	@$(views_need_def)
	-@$(call views_clock_nets,$(VIEWS_CASES)/views_clock_nets/constraints.sdc,$(VIEWS_BAD)/clock_nets.rpt,$(VIEWS_BAD)/clock_nets.log)
	@grep -E '^(clock net|worst|FAIL)' $(VIEWS_BAD)/clock_nets.log
	$(call expect_failure,$(VIEWS_BAD)/clock_nets.log,$(VIEWS_CASES)/views_clock_nets/expected.txt)

# every bad case runs, and the closing line counts them
VIEWS_BAD_CASES = views_model_check_bad views_lef_check_bad views_lef_read_bad views_gds_read_bad views_clock_nets_bad

views_bad:
	@passed=0; failed=0; \
	for case in $(VIEWS_BAD_CASES); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$case: not as expected"; fi; \
	done; \
	echo "views bad cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the small picture of the routed block in doc/, made from the final DEF
layout_picture:
	test -f $(FLOW_BUILD)/mre_slice_final.def || { echo "no final layout: make final first"; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(FLOW_BUILD)/mre_slice_final.def PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl \
	  > $(FLOW_BUILD)/layout_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/layout_picture.log; exit 1; }

.PHONY: layout_picture
