MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_NAMES := cell_life queue_pipeline

RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# planted faults: name, model, sed expression
FAULT_dr1_mask := cell_life|s/if candidate(s) \& s != pick0 then/if candidate(s) then/
FAULT_dr2_handover := cell_life|s/        reader\[r\]\.last := true;/        reader[r].last := false;/
FAULT_dr10_stamp := cell_life|/^      take_stamp(w);$$/d;s/^    writer\[w\]\.phase := body;$$/    take_stamp(w);\n&/
FAULT_drop_stall := queue_pipeline|s/queue\[q\]\.ahead != reading \& //
FAULT_ahead_bypass := queue_pipeline|0,/elsif queue\[q\]\.head = old_tail then/s//elsif false then/
FAULT_grant_check := queue_pipeline|s/if queue\[grant\.queue\]\.head_valid \& queue\[grant\.queue\]\.head = grant\.slot \& queue\[grant\.queue\]\.owes\[l\] then/if true then/
MODEL_FAULTS := dr1_mask dr2_handover dr10_stamp drop_stall ahead_bypass grant_check

.PHONY: model model-faults

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# the checker exits non-zero on an error, and the status line is required as well
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout 600 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "$$name: no result"; exit 1; }; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  echo "$$name: $$(( $$(date +%s) - start )) s"; \
	done

# each planted fault must make its model fail with an error trace
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; for fault in $(MODEL_FAULTS); do \
	  case $$fault in \
	    dr1_mask) spec='$(FAULT_dr1_mask)' ;; \
	    dr2_handover) spec='$(FAULT_dr2_handover)' ;; \
	    dr10_stamp) spec='$(FAULT_dr10_stamp)' ;; \
	    drop_stall) spec='$(FAULT_drop_stall)' ;; \
	    ahead_bypass) spec='$(FAULT_ahead_bypass)' ;; \
	    grant_check) spec='$(FAULT_grant_check)' ;; \
	  esac; \
	  name=$${spec%%|*}; \
	  copy=$(MODEL_BUILD)/faults/$$fault; \
	  sed -e "$${spec#*|}" $(MODEL_DIR)/$$name.m > $$copy.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$copy.m; then echo "$$fault: edit did not apply"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$copy.c $$copy.m; \
	  $(MODEL_CC) -o $$copy $$copy.c -lpthread; \
	  if timeout 600 $$copy > $$copy.log 2>&1; then echo "$$fault: not caught"; exit 1; fi; \
	  grep -q "error(s) found" $$copy.log || { echo "$$fault: checker did not report an error"; tail -5 $$copy.log; exit 1; }; \
	  echo "$$fault: caught by $$name: $$(sed -e 's/\x1b\[[0-9;]*m//g' $$copy.log | sed -n '/error trace for the error/{n;n;p;q}' | tr -d '\t')"; \
	done
