GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
EQCHECK_PLACE_WALL_S ?= 300
export OPENROAD_EXE ?= $(shell command -v $(LAYPNR))
SDC_HELPER_DIR ?= /opt/signoff
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build
KIT_DIR = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_PLACE_DIR = $(BUILD)/eqcheck_place

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESETS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))')
RESET_LEVELS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(", ".join(r["port"] + (": 0" if r["active"] == "low" else ": 1") for r in [d["reset"]] + (d.get("more_resets") or [])))')
SYNTH_SDC = constraints/$(TOP)_func.sdc

.PHONY: kit synth equiv equiv-place equiv-place-bad tools-present eco1_synth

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

# reference from the RTL, job file and check, in folder $(1) with the netlist already in $(1)/in
# and $(2) added to the reference. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with inputs below it.
define run_eqcheck
	cp -r $(SYNTH_DIR)/stages $(1)/in/
	$(GATESYN) ref --top $(TOP) --threads $(TOOL_THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) $(2) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -40 $(1)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(3)|' -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@RESET@|$(RESET_LEVELS)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))|" \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd -P $(1) && { start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -20 eqcheck.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; echo $$status > exit_code; }
endef

equiv: $(SYNTH_DIR)/$(TOP).v tools/eqcheck.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/$(TOP).v $(EQCHECK_DIR)/in/
	$(call run_eqcheck,$(EQCHECK_DIR),,$(EQCHECK_WALL_S))
	test "$$(cat $(EQCHECK_DIR)/exit_code)" -eq 0

# the placed netlist has the stitched scan chains, whose outputs the RTL ties low, so both sides
# lose scan_out and the check runs with scan_en held at 0
PLACE_NETLIST = $(FLOW_BUILD)/$(TOP)_place.v
SCAN_OUTPUTS = scan_out

equiv-place: place_netlist tools/eqcheck.yaml
	rm -rf $(EQCHECK_PLACE_DIR)
	mkdir -p $(EQCHECK_PLACE_DIR)/in
	$(PYTHON) tools/remove_ports.py $(PLACE_NETLIST) $(EQCHECK_PLACE_DIR)/in/$(TOP).v --top $(TOP) $(addprefix --port ,$(SCAN_OUTPUTS))
	$(call run_eqcheck,$(EQCHECK_PLACE_DIR),$(addprefix --remove-port ,$(SCAN_OUTPUTS)),$(EQCHECK_PLACE_WALL_S))
	test "$$(cat $(EQCHECK_PLACE_DIR)/exit_code)" -eq 0

# the same check must find a difference in a copy of the placed netlist whose apb_pready is held
# high, which the RTL clears in reset. A change deep in the logic can end without an answer.
equiv-place-bad: place_netlist tools/eqcheck.yaml
	rm -rf $(EQCHECK_PLACE_DIR)_bad
	mkdir -p $(EQCHECK_PLACE_DIR)_bad/in
	sed -e 's/\.Y(apb_pready)/.Y(apb_pready_cut)/' -e 's/^ output apb_pready;$$/&\n wire apb_pready_cut;/' \
	  -e "s/^endmodule$$/ assign apb_pready = 1'b1;\n&/" $(PLACE_NETLIST) > $(EQCHECK_PLACE_DIR)_bad/changed.v
	grep -q '(apb_pready_cut)' $(EQCHECK_PLACE_DIR)_bad/changed.v
	$(PYTHON) tools/remove_ports.py $(EQCHECK_PLACE_DIR)_bad/changed.v $(EQCHECK_PLACE_DIR)_bad/in/$(TOP).v --top $(TOP) \
	  $(addprefix --port ,$(SCAN_OUTPUTS))
	$(call run_eqcheck,$(EQCHECK_PLACE_DIR)_bad,$(addprefix --remove-port ,$(SCAN_OUTPUTS)),$(EQCHECK_PLACE_WALL_S))
	test "$$(cat $(EQCHECK_PLACE_DIR)_bad/exit_code)" -eq 1
	@echo "eqcheck finds the changed port as expected"

# the tools that the flow and the checks call
TOOLS_NEEDED = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff verilator openroad klayout sby

tools-present:
	@missing=0; for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; done; \
	test $$missing -eq 0

# the patched RTL of ECO 1, synthesized as the released RTL was
ECO1_RTL_FILES = $(patsubst rtl/%,$(BUILD)/eco1/rtl/%,$(RTL_FILES))
ECO1_SYNTH_DIR = $(BUILD)/eco1/synth

eco1_synth: $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.mk $(BUILD)/eco1/sources.done $(SYNTH_SDC) tools/synth.tcl
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	TOP=$(TOP) KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	FLOW_HOME=$(FLOW_HOME) RESETS="$(RESETS)" THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $(ECO1_RTL_FILES) \
	  > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO1_SYNTH_DIR)/results.txt $(ECO1_SYNTH_DIR)/counts.txt

# the patched RTL of ECO 2, synthesized for each grade as the released RTL was: the layouts of both
# ECO configurations are proved against these
ECO2_SYNTH_DIR = $(BUILD)/eco2/synth
ECO2_1G_SYNTH_DIR = $(BUILD)/1g_eco2/synth

.PHONY: eco2_synth eco2_1g_synth

eco2_synth: $(ECO2_SYNTH_DIR)/$(TOP).v

eco2_1g_synth: $(ECO2_1G_SYNTH_DIR)/$(TOP).v

define eco2_synth_rule
$(1)/$(TOP).v: $(KIT_DIR)/kit.mk $(BUILD)/eco2/sources.done $(2) tools/synth.tcl
	rm -rf $(1)
	mkdir -p $(1)
	TOP=$(TOP) KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(1) SYNTH_SDC=$(2) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	FLOW_HOME=$(FLOW_HOME) RESETS="$(RESETS)" THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $$(ECO2_RTL_FILES) \
	  > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	cat $(1)/results.txt $(1)/counts.txt
endef
$(eval $(call eco2_synth_rule,$(ECO2_SYNTH_DIR),$(SYNTH_SDC)))
$(eval $(call eco2_synth_rule,$(ECO2_1G_SYNTH_DIR),constraints/$(TOP)_1g_func.sdc))
