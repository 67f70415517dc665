# control mutant 25 of the register block (the table state term of the index step held at 1), proved
# equal to the patched RTL in a miter with the tree table that answers the block
MUTANT25_DIR = $(BUILD)/proof/mutant25
MUTANT25_CASE = tests/cases/mutant25

mutant25_run = mkdir -p $(MUTANT25_DIR); \
	{ scripts/mutant25.sh $(ECO1_DIR)/rtl $(MUTANT25_DIR)/$(1)/rtl $(1) && \
	  scripts/mutant25_proof.sh $(ECO1_DIR)/rtl $(MUTANT25_DIR)/$(1)/rtl $(MUTANT25_DIR)/$(1)/proof; } \
	  > $(MUTANT25_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(>|time|sby|proved|difference|no answer|mutant|missing|the mutated|PASS|FAIL)' $(MUTANT25_DIR)/$(1).log

.PHONY: mutant25_proof mutant25_proof_bad

mutant25_proof: $(ECO1_SOURCES)
	@$(call mutant25_run,state); exit $$status

# the same proof must find the difference when the auto-increment term is held at 1 instead
mutant25_proof_bad: $(ECO1_SOURCES)
	-@$(call mutant25_run,auto_increment)
	$(call expect_failure,$(MUTANT25_DIR)/auto_increment.log,$(MUTANT25_CASE)/expected.txt)
