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

# Verify one model: name, source, deadlock mode. A model that reports an
# error is listed in the failed file, so that every check runs and the
# target fails at the end.
define model_check
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	  $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$(1).log | grep -v '^[[:space:]]*$$'; \
	  if [ $$status -ne 0 ]; then \
	    echo "$(1): FAIL (log $(MODEL_BUILD)/$(1).log)"; echo $(1) >> $(MODEL_BUILD)/failed; fi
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
	@start=$$(date +%s); \
	  $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; \
	  grep 'rules fired' $(MODEL_BUILD)/$(1).log | tail -1; \
	  if [ $$status -ne 0 ] && grep -q $(4) $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): fault found as expected"; \
	  else \
	    echo "$(1): FAIL, the broken rule was not caught"; exit 1; \
	  fi
endef

# Sed edits for three-flit packets and a buffer of five
model_long = -e 's/^  MAX_LENGTH:     2;/  MAX_LENGTH:     3;/' \
  -e 's/^  COLUMN_DEPTH:   4;/  COLUMN_DEPTH:   5;/'

# Sed edit that takes the wait bound out and leaves the progress watchdog
model_progress = -e 's/^  CHECK_WAIT:     true;/  CHECK_WAIT:     false;/'

# Sed edit for a tile with three ungranted requests per VC
model_three = -e 's/^  TWO_REQUESTS:   true;/  TWO_REQUESTS:   false;/'

# Sed edits that restrict the cycle model to runs first to last
model_run_range = -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      $(1);/' \
  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       $(2);/'

# Sed edits that restrict the cycle model to one run
model_run = -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      $(1);/' \
  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       $(1);/'

# Write a copy of a model with other sizes: name, source, sed edit. It fails
# when the edit did not apply.
define model_configure
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/$(1).m; then \
	  echo "$(1): the size edit did not apply"; exit 1; fi
endef

.PHONY: model model-fault

# The cycle model runs with two-flit packets and a buffer of four on runs 0
# to 12, and with three-flit packets and a buffer of five on runs 1 to 7,
# split so that each part takes under five minutes on four threads. Runs 13
# to 16, in which the credit reservation acts, and run 0 with three-flit
# packets are checked last. Run 15 misses the wait bound, a listed miss, so
# runs 13 to 16 are also checked for progress alone, with the bound off.
model:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed
	$(call model_check,credit_messages,$(MODEL_DIR)/credit_messages.m,stuck)
	$(call model_configure,switch_pipeline,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       8;/')
	$(call model_check,switch_pipeline,$(MODEL_BUILD)/switch_pipeline.m,off)
	$(call model_configure,switch_pipeline_columns,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      9;/')
	$(call model_check,switch_pipeline_columns,$(MODEL_BUILD)/switch_pipeline_columns.m,off)
	$(call model_configure,switch_pipeline_long,$(MODEL_DIR)/switch_pipeline.m,\
	  $(model_long) -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      1;/' \
	  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       3;/')
	$(call model_check,switch_pipeline_long,$(MODEL_BUILD)/switch_pipeline_long.m,off)
	$(call model_configure,switch_pipeline_long_holder,$(MODEL_DIR)/switch_pipeline.m,\
	  $(model_long) -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      4;/' \
	  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       5;/')
	$(call model_check,switch_pipeline_long_holder,$(MODEL_BUILD)/switch_pipeline_long_holder.m,off)
	$(call model_configure,switch_pipeline_long_paced,$(MODEL_DIR)/switch_pipeline.m,\
	  $(model_long) -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      6;/' \
	  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       7;/')
	$(call model_check,switch_pipeline_long_paced,$(MODEL_BUILD)/switch_pipeline_long_paced.m,off)
	$(call model_configure,switch_pipeline_reserve,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      13;/' \
	  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       16;/')
	$(call model_check,switch_pipeline_reserve,$(MODEL_BUILD)/switch_pipeline_reserve.m,off)
	$(call model_configure,switch_pipeline_long_reserve,$(MODEL_DIR)/switch_pipeline.m,\
	  $(model_long) -e 's/^  LAST_RUN:       12;/  LAST_RUN:       0;/')
	$(call model_check,switch_pipeline_long_reserve,$(MODEL_BUILD)/switch_pipeline_long_reserve.m,off)
	$(call model_configure,switch_pipeline_reserve_progress,$(MODEL_DIR)/switch_pipeline.m,\
	  $(model_progress) -e 's/^  FIRST_RUN:      0;/  FIRST_RUN:      13;/' \
	  -e 's/^  LAST_RUN:       12;/  LAST_RUN:       16;/')
	$(call model_check,switch_pipeline_reserve_progress,$(MODEL_BUILD)/switch_pipeline_reserve_progress.m,off)
	@if [ -s $(MODEL_BUILD)/failed ]; then \
	  echo "model: FAIL in $$(tr '\n' ' ' < $(MODEL_BUILD)/failed)"; exit 1; fi
	@echo "model: PASS"

# Each check breaks one rule: the room check of the message model, and the
# busy column, the tight rule, the end of a holder's turn, the wake, the
# deferral and the any bit of the cycle model, each on the run that shows
# it fastest. A holder with two ungranted requests cannot offer in every
# cycle at the model's timing, so the tight rule and the holder's turn are
# broken on a tile that keeps three, as a tile with several VCs on one
# column can.
model-fault:
	$(call model_fault,credit_messages_fault,$(MODEL_DIR)/credit_messages.m,\
	  -e 's/^  CHECK_ROOM:    true;/  CHECK_ROOM:    false;/',\
	  'column buffer overflow',stuck)
	$(call model_fault,switch_pipeline_fault,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  CHECK_BUSY:     true;/  CHECK_BUSY:     false;/',\
	  'two tiles write one column in one cycle',off)
	$(call model_fault,switch_pipeline_tight,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  TIGHT_RULE:     true;/  TIGHT_RULE:     false;/' $(model_three) $(call model_run,7),\
	  'request not granted within the wait bound',off)
	$(call model_fault,switch_pipeline_turns,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  HOLDER_TURNS:   true;/  HOLDER_TURNS:   false;/' $(model_three) $(call model_run,7),\
	  'request not granted within the wait bound',off)
	$(call model_fault,switch_pipeline_wake,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  SEND_WAKE:      true;/  SEND_WAKE:      false;/' $(call model_run,0),\
	  'no progress with every neighbour ready',off)
	$(call model_fault,switch_pipeline_defer,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^  DEFER_REFUSALS: true;/  DEFER_REFUSALS: false;/' $(call model_run,6),\
	  'no progress with every neighbour ready',off)
	$(call model_fault,switch_pipeline_any,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^              short\[k\]\[u\].any := true;/              short[k][u].any := false;/' \
	  $(call model_run,3),\
	  'no progress with every neighbour ready',off)
	$(call model_fault,switch_pipeline_lapse,$(MODEL_DIR)/switch_pipeline.m,\
	  -e 's/^      if winner\[k\] = reserve\[k\].owner & old_offers\[reserve\[k\].owner\].vc = reserve\[k\].vc then/      if winner[k] = reserve[k].owner | was_pending[k][reserve[k].owner] then/' \
	  $(model_progress) $(call model_run_range,13,16),\
	  'no progress with every neighbour ready',off)
