# control mutant 25 of the register block (the table state term of the index step held at 1), proved
# equal to the patched RTL in a miter with the tree table that answers the block
MUTANT25_DIR = $(BUILD)/proof/mutant25
MUTANT25_CASE = tests/cases/mutant25

# $(1) term, $(2) start, $(3) run name
mutant25_run = mkdir -p $(MUTANT25_DIR); \
	{ scripts/mutant25.sh $(ECO1_DIR)/rtl $(MUTANT25_DIR)/$(3)/rtl $(1) && \
	  scripts/mutant25_proof.sh $(ECO1_DIR)/rtl $(MUTANT25_DIR)/$(3)/rtl $(MUTANT25_DIR)/$(3)/proof $(2); } \
	  > $(MUTANT25_DIR)/$(3).log 2>&1; status=$$?; \
	grep -E '^(>|time|sby|proved|difference|no answer|mutant|missing|the mutated|unknown|PASS|FAIL)' $(MUTANT25_DIR)/$(3).log

.PHONY: mutant25_proof mutant25_proof_bad mutant25_any_start mutant25_any_start_same mutant25_any_start_bad \
  mutant25_reset_first mutant25_reset_first_bad

mutant25_proof: $(ECO1_SOURCES)
	@$(call mutant25_run,state,zero,state); exit $$status

# the same proof must find the difference when the auto-increment term is held at 1 instead
mutant25_proof_bad: $(ECO1_SOURCES)
	-@$(call mutant25_run,auto_increment,zero,auto_increment)
	$(call expect_failure,$(MUTANT25_DIR)/auto_increment.log,$(MUTANT25_CASE)/expected.txt)

# from a free start shared by both copies the mutant does part from the original, and this run must
# end in that difference. The reset copies in the miter have no reset: when reset_registers starts
# low, the first edge is a working one, and with the tree table in ACCESS_DONE, auto-increment set and
# a request waiting in HANDSHAKE_IDLE only the mutant steps table_index. The next edge, the first
# under reset, loads that index into acknowledge_read_data for a read of 0x010; that register has no
# reset, so the copies still differ when the outputs are first compared.
mutant25_any_start: $(ECO1_SOURCES)
	-@$(call mutant25_run,state,shared,state_shared)
	$(call expect_failure,$(MUTANT25_DIR)/state_shared.log,$(MUTANT25_CASE)/expected_any_start.txt)

# a copy that keeps the meaning never parts from the same shared start
mutant25_any_start_same: $(ECO1_SOURCES)
	@$(call mutant25_run,same,shared,same_shared); exit $$status

# and does part when the two copies start apart
mutant25_any_start_bad: $(ECO1_SOURCES)
	-@$(call mutant25_run,same,separate,same_separate)
	$(call expect_failure,$(MUTANT25_DIR)/same_separate.log,$(MUTANT25_CASE)/expected_any_start_bad.txt)

# with the reset copies starting high, so that no edge comes before the reset, the mutant is proved
# equal from any shared start. It stays out of CI: the PDR engine took 193 s on one run and 782 s on
# another of the same model, against the job's 1,200 s limit.
mutant25_reset_first: $(ECO1_SOURCES)
	@$(call mutant25_run,state,reset_first,state_reset_first); exit $$status

mutant25_reset_first_bad: $(ECO1_SOURCES)
	-@$(call mutant25_run,auto_increment,reset_first,auto_increment_reset_first)
	$(call expect_failure,$(MUTANT25_DIR)/auto_increment_reset_first.log,$(MUTANT25_CASE)/expected_reset_first_bad.txt)
