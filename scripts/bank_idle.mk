# bank macro inputs over the bench's idle window on the RTL
BANK_IDLE_BUILD = build/bank_idle

# Both runs take ECO 1's bench, since release 1.0's bench reads the registers as they were before ECO 1
# and fails on its RTL.
BANK_IDLE_BENCH = $(OWN_MODELS) $(ECO1_DIR)/tb/mre_ref_model.sv $(ECO1_DIR)/tb/mre_slice_tb.sv

# The bench prints its idle markers only once the window has passed, so a first run finds them and
# the probe counts in a second.
bank_idle_run = rm -rf $(2); mkdir -p $(2); \
	$(call OWN_SIMULATE,$(1) $(BANK_IDLE_BENCH),mre_slice_tb,+test=idle,$(2)/window.log); window_status=$$?; \
	from=$$(sed -n 's/^FIGURE idle_start_ns //p' $(2)/window.log); \
	to=$$(sed -n 's/^FIGURE idle_end_ns //p' $(2)/window.log); \
	$(call OWN_SIMULATE,$(1) $(BANK_IDLE_BENCH) scripts/bank_idle.sv,mre_slice_tb bank_idle_window,\
	  +test=idle +bank_idle_from_ns=$$from +bank_idle_to_ns=$$to,$(2)/sim.log); \
	$(PYTHON) scripts/bank_idle.py --window-log $(2)/window.log --window-status $$window_status --log $(2)/sim.log \
	  --status $$? --top $(TOP) --rtl $(1) > $(2).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|window|macro|toggling|unknown|error)' $(2).log

.PHONY: own_bank_idle own_bank_idle_bad own_bank_idle_mutant13

own_bank_idle: lp1g_sources
	@$(call bank_idle_run,$(LP1G_RTL_FILES),$(BANK_IDLE_BUILD)/own_bank_idle); exit $$status

# release 1.1's RTL, whose bank inputs follow the owner rotation in every cycle
own_bank_idle_bad: eco1_sources
	-@$(call bank_idle_run,$(ECO1_RTL_FILES),$(BANK_IDLE_BUILD)/own_bank_idle_bad)
	$(call expect_failure,$(BANK_IDLE_BUILD)/own_bank_idle_bad.log,$(OWN_CASES)/own_bank_idle/expected.txt)

# the sign-off's mutant 13 of the whole draw on a copy of release 1.3's RTL: bit 1 of the reader's
# beat count minus one stuck at 1, so that a reader never reaches zero and keeps its bank pair busy;
# the bench at the ports sees no difference
own_bank_idle_mutant13: lp1g_sources
	@rm -rf $(BANK_IDLE_BUILD)/mutant13_rtl
	@mkdir -p $(BANK_IDLE_BUILD)/mutant13_rtl
	@cp $(LP1G_RTL_FILES) $(BANK_IDLE_BUILD)/mutant13_rtl/
	@sed -i "s/reader_count\[r\] <= reader_count\[r\] - 3'd1;/reader_count[r] <= (reader_count[r] - 3'd1) | 3'd2;/" \
	  $(BANK_IDLE_BUILD)/mutant13_rtl/mre_cell_buffer.sv
	@grep -q "(reader_count\[r\] - 3'd1) | 3'd2" $(BANK_IDLE_BUILD)/mutant13_rtl/mre_cell_buffer.sv || { echo "mutant 13 not applied"; exit 1; }
	-@$(call bank_idle_run,$(addprefix $(BANK_IDLE_BUILD)/mutant13_rtl/,$(notdir $(LP1G_RTL_FILES))),$(BANK_IDLE_BUILD)/own_bank_idle_mutant13)
	$(call expect_failure,$(BANK_IDLE_BUILD)/own_bank_idle_mutant13.log,$(OWN_CASES)/own_bank_idle_mutant13/expected.txt)
