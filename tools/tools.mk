GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
SDC_HELPER_DIR ?= /opt/signoff
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build
KIT_DIR = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
EQCHECK_DIR = $(BUILD)/eqcheck

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESETS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))')
RESET_LEVELS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(", ".join(r["port"] + (": 0" if r["active"] == "low" else ": 1") for r in [d["reset"]] + (d.get("more_resets") or [])))')
SYNTH_SDC = constraints/$(TOP)_func.sdc

.PHONY: kit synth eqcheck

kit: $(KIT_DIR)/kit.mk

$(KIT_DIR)/kit.mk: kit/tighten_kit.py
	$(PYTHON) kit/tighten_kit.py $(KIT_DIR) --platform $(FLOW_HOME)/platforms/asap7 --jobs $(TOOL_THREADS)

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.mk $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	FLOW_HOME=$(FLOW_HOME) RESETS="$(RESETS)" THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/counts.txt

comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBS = $(realpath $(sort $(wildcard $(KIT_DIR)/asap7sc7p5t_*_SS_aged.lib*)) $(wildcard $(KIT_DIR)/fake*.lib))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it
eqcheck: $(SYNTH_DIR)/$(TOP).v tools/eqcheck.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/$(TOP).v $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/
	$(GATESYN) ref --top $(TOP) --threads $(TOOL_THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -40 $(EQCHECK_DIR)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@RESET@|$(RESET_LEVELS)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))|" \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd -P $(EQCHECK_DIR) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -20 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0; }
