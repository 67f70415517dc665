VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_FINAL = $(FLOW_BUILD)/$(TOP)_final
VIEWS_CORNERS = SS_aged TT FF
VIEWS_MODES = func shift
VIEWS_THREADS ?= 4
VIEWS_STA ?= sta
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_ROUTER = $(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_ENV = VIEWS_TOP=$(TOP) VIEWS_ODB=$(VIEWS_FINAL).odb VIEWS_RULES=$(VIEWS_RULES)

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_$(corner).pass)

# the kit's library lists, read once the kit is built
views_kit = $(shell sed -n 's/^$(1) = //p' $(KIT_DIR)/kit.mk)
views_libs_SS_aged = $(call views_kit,KIT_SS_AGED_LIBS) $(call views_kit,KIT_MACRO_LIBS)
views_libs_TT = $(call views_kit,KIT_TT_LIBS) $(call views_kit,KIT_MACRO_LIBS)
views_libs_FF = $(call views_kit,KIT_FF_LIBS) $(call views_kit,KIT_MACRO_LIBS)

.PHONY: views
.NOTPARALLEL: views

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_CHECKS)
	@grep -h -E '^(PASS|FAIL|gds|spef|liberty)' $(VIEWS_WORK)/lef.log $(VIEWS_WORK)/gds.log $(VIEWS_WORK)/check_*.log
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

# the constraints of each mode as the routed design resolves them, with no script of their own
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(VIEWS_FINAL).odb $(KIT_DIR)/kit.mk flow/views_sdc.tcl | $(VIEWS_WORK)/
	@echo "views: constraints $@"
	@$(VIEWS_ENV) VIEWS_MODE_SDC=$< VIEWS_SDC=$@ \
	  VIEWS_CORNER_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(corner) {$(views_libs_$(corner))})" \
	  $(VIEWS_ROUTER) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# the timing models take the functional constraints without the port drivers
$(VIEWS_WORK)/model.sdc: constraints/$(TOP)_func.sdc | $(VIEWS_WORK)/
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
  flow/views_check.tcl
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

# the small picture of the routed block in doc/, made from the final DEF
layout_picture:
	test -f $(FLOW_BUILD)/mre_slice_final.def || { echo "no final layout: make final first"; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(FLOW_BUILD)/mre_slice_final.def PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl \
	  > $(FLOW_BUILD)/layout_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/layout_picture.log; exit 1; }

.PHONY: layout_picture
