MODEL_DIR ?= build/model
MODEL_SRC := model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC ?= cc -O2 -mcx16

# Second size of the message model: pinned levels 1 and 2, one cached level.
PINNED_TWO := -e 's/^  PIN: 1;/  PIN: 2;/' -e 's/^  LEAF_1: 1;/  LEAF_1: 2;/'

# $(1) run name, $(2) model, $(3) sed expressions, $(4) errors of which the run
# must report one (extended regular expression).
# A run without $(4) passes only on "No error found" within the time-out.
define model_run
	sed -e '' $(3) $(MODEL_SRC)/$(2).m > $(MODEL_DIR)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	  summary="$$(grep -E 'states,.*rules fired' $(MODEL_DIR)/$(1).log | tail -n 1)"; \
	  if [ -z "$(4)" ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	      echo "$(1): passed,$$summary"; \
	    else \
	      echo "$(1): FAILED (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; \
	    fi; \
	  else \
	    if grep -Eq '$(4)' $(MODEL_DIR)/$(1).log; then \
	      echo "$(1): counterexample found,$$summary"; \
	    else \
	      echo "$(1): FAILED, expected \"$(4)\", see $(MODEL_DIR)/$(1).log"; exit 1; \
	    fi; \
	  fi
endef

.PHONY: model model-findings model-clean

model-clean:
	rm -rf $(MODEL_DIR)

model: model-clean
	mkdir -p $(MODEL_DIR)
	$(call model_run,messages,ordering_messages,,)
	$(call model_run,messages_pinned_two,ordering_messages,$(PINNED_TWO),)
	$(call model_run,pipeline,ordering_pipeline,,)

model-findings: model-clean
	mkdir -p $(MODEL_DIR)
	$(call model_run,pin_fill_own_pair,ordering_messages,-e 's/^  PIN_HOLD: 2;/  PIN_HOLD: 0;/',a read misses an earlier write|pin fill PASS with children)
	$(call model_run,pin_fill_parent_only,ordering_messages,-e 's/^  PIN_HOLD: 2;/  PIN_HOLD: 1;/',FAIL although its inputs match the serial tree)
	$(call model_run,pin_fill_range,ordering_messages,$(PINNED_TWO) -e 's/^  PIN_RANGE_PARENT: true;/  PIN_RANGE_PARENT: false;/',pin fill FAIL although its children match|passes an unfinished pin fill)
	$(call model_run,pinned_sibling_read,ordering_messages,-e 's/^  RANGE_KEEPS_READ: true;/  RANGE_KEEPS_READ: false;/',a read sees the write of a later job)
	$(call model_run,invalidate_at_admission,ordering_messages,-e 's/^  INVALIDATE_AT_ISSUE: true;/  INVALIDATE_AT_ISSUE: false;/',FAIL although its inputs match the serial tree)
	$(call model_run,root_on_arrival,ordering_messages,-e 's/^  ROOT_HELD: true;/  ROOT_HELD: false;/',a write comes before an earlier write|final tree equals)
	$(call model_run,pipeline_pin_fill_own_pair,ordering_pipeline,-e 's/^  PIN_HOLD: 2;/  PIN_HOLD: 0;/',a read misses an earlier write|pin fill PASS with children)
	$(call model_run,pipeline_pin_fill_parent_only,ordering_pipeline,-e 's/^  PIN_HOLD: 2;/  PIN_HOLD: 1;/',FAIL although its inputs match the serial tree)
