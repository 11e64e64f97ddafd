# ===========================================================================
# model.mk           Protocol model checks with rumur
# ===========================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 8
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off

# Verify one model: name, source, deadlock mode. The verifier exits
# non-zero on any error, and the recipe passes that on after the verdict.
define model_check
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1):"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$(1).log | grep -v '^[[:space:]]*$$'; \
	  if [ $$status -ne 0 ]; then echo "$(1): FAIL (log $(MODEL_BUILD)/$(1).log)"; fi; \
	  exit $$status
endef

# Verify a model with one rule broken: name, source, sed edit, expected
# error, deadlock mode. It passes only when the edit applied and the verifier reports
# exactly that error.
define model_fault
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/$(1).m; then \
	  echo "$(1): the fault edit did not apply"; exit 1; fi
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection $(5) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1):"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; \
	  if [ $$status -ne 0 ] && grep -q $(4) $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): fault found as expected"; \
	  else \
	    echo "$(1): FAIL, the broken rule was not caught"; exit 1; \
	  fi
endef

# Sed edits that restrict the cycle model to one run
model_run = -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      $(1);/' \
  -e 's/^  LAST_RUN:       15;/  LAST_RUN:       $(1);/'

# Write a copy of a model with other sizes: name, source, sed edit. It fails
# when the edit did not apply.
define model_configure
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/$(1).m; then \
	  echo "$(1): the size edit did not apply"; exit 1; fi
endef

.PHONY: model model-fault

# The cycle model runs with two-flit packets and a buffer of four, and
# with three-flit packets and a buffer of five on runs 0 to 10. Run 16 is
# checked last and alone, because the wait bound fails there.
model:
	$(call model_check,credit_messages,$(MODEL_DIR)/credit_messages.m,stuck)
	$(call model_check,switch_pipeline,$(MODEL_DIR)/switch_pipeline.m,off)
	$(call model_configure,switch_pipeline_long,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  MAX_LENGTH:     2;/  MAX_LENGTH:     3;/' \
	  -e 's/^  COLUMN_DEPTH:   4;/  COLUMN_DEPTH:   5;/' \
	  -e 's/^  LAST_RUN:       15;/  LAST_RUN:       10;/')
	$(call model_check,switch_pipeline_long,$(MODEL_BUILD)/switch_pipeline_long.m,off)
	$(call model_configure,switch_pipeline_waiter,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      16;/' \
	  -e 's/^  LAST_RUN:       15;/  LAST_RUN:       16;/')
	$(call model_check,switch_pipeline_waiter,$(MODEL_BUILD)/switch_pipeline_waiter.m,off)

# Each check breaks one rule: the room check of the message model, and the
# busy column, the tight rule, the end of a holder's turn, the wake, the
# deferral and the any bit of the cycle model, each on the run that shows
# it fastest.
model-fault:
	$(call model_fault,credit_messages_fault,$(MODEL_DIR)/credit_messages.m,\
	  -e 's/^  CHECK_ROOM:    true;/  CHECK_ROOM:    false;/',\
	  'column buffer overflow',stuck)
	$(call model_fault,switch_pipeline_fault,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  CHECK_BUSY:     true;/  CHECK_BUSY:     false;/',\
	  'two tiles write one column in one cycle',off)
	$(call model_fault,switch_pipeline_tight,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  TIGHT_RULE:     true;/  TIGHT_RULE:     false;/' $(call model_run,9),\
	  'request not granted within the wait bound',off)
	$(call model_fault,switch_pipeline_turns,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  HOLDER_TURNS:   true;/  HOLDER_TURNS:   false;/' $(call model_run,9),\
	  'request not granted within the wait bound',off)
	$(call model_fault,switch_pipeline_wake,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  SEND_WAKE:      true;/  SEND_WAKE:      false;/' $(call model_run,0),\
	  'no progress with every neighbour ready',off)
	$(call model_fault,switch_pipeline_defer,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  DEFER_REFUSALS: true;/  DEFER_REFUSALS: false;/' $(call model_run,8),\
	  'no progress with every neighbour ready',off)
	$(call model_fault,switch_pipeline_any,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^                short\[k\]\[u\].any := true;/                short[k][u].any := false;/' \
	  $(call model_run,3),\
	  'no progress with every neighbour ready',off)
