# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# Runs: the model, the constant that a variant changes, and the verdict.
# A broken variant must fail with the message given. It runs on one thread,
# so that its counterexample is the same on every run.
park_wake.model := park_wake
park_wake.change :=
park_wake.expect := pass

park_wake_no_delay.model := park_wake
park_wake_no_delay.change := WAKE_DELAY 0
park_wake_no_delay.expect := walker read a wait-list entry before its park write landed

park_wake_any_clear.model := park_wake
park_wake_any_clear.change := OWN_BUSY_CLEAR false
park_wake_any_clear.expect := park write for a thread whose busy bit is clear

park_wake_no_limit.model := park_wake
park_wake_no_limit.change := THRESHOLD_LIMIT false
park_wake_no_limit.expect := a count below the threshold leaves room for the largest put

pipeline.model := pipeline
pipeline.change :=
pipeline.expect := pass

pipeline_one_entry.model := pipeline
pipeline_one_entry.change := SCOREBOARD 1
pipeline_one_entry.expect := P_upd works on a stale descriptor

# Build and check one run
define model_run
@echo "model $(1): building from $(MODEL_DIR)/$($(1).model).m"
@mkdir -p $(MODEL_BUILD)
@cp $(MODEL_DIR)/$($(1).model).m $(MODEL_BUILD)/$(1).m
@if [ -n "$($(1).change)" ]; then \
   sed -i -E 's/^(  $(word 1,$($(1).change))): .*;/\1: $(word 2,$($(1).change));/' $(MODEL_BUILD)/$(1).m; \
   grep -q '^  $(word 1,$($(1).change)): $(word 2,$($(1).change));' $(MODEL_BUILD)/$(1).m \
     || { echo "model $(1): FAIL, no constant $(word 1,$($(1).change)) to change"; exit 1; }; \
 fi
@$(RUMUR) --quiet --threads $(if $(filter pass,$($(1).expect)),$(MODEL_THREADS),1) --pack-state off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
@echo "model $(1): checking, expecting $(if $(filter pass,$($(1).expect)),no error,the error \"$($(1).expect)\")"
@status=0; \
 timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
 summary=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\./\1 states in \2 s/p' $(MODEL_BUILD)/$(1).log); \
 if [ $$status -eq 124 ]; then \
   echo "model $(1): FAIL, still running after $(MODEL_LIMIT) s"; exit 1; \
 fi; \
 if [ "$($(1).expect)" = pass ]; then \
   if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
     echo "model $(1): pass, $$summary"; \
   else \
     echo "model $(1): FAIL (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
   fi; \
 else \
   if [ $$status -eq 1 ] && grep -q -F '$($(1).expect)' $(MODEL_BUILD)/$(1).log; then \
     echo "model $(1): failed as expected, $$summary"; \
   else \
     echo "model $(1): FAIL (exit $$status), the expected error was not found, see $(MODEL_BUILD)/$(1).log"; exit 1; \
   fi; \
 fi
endef

.PHONY: model model-park-wake model-pipeline

model:
	$(call model_run,park_wake)
	$(call model_run,park_wake_no_delay)
	$(call model_run,park_wake_any_clear)
	$(call model_run,park_wake_no_limit)
	$(call model_run,pipeline)
	$(call model_run,pipeline_one_entry)

model-park-wake:
	$(call model_run,park_wake)
	$(call model_run,park_wake_no_delay)
	$(call model_run,park_wake_any_clear)
	$(call model_run,park_wake_no_limit)

model-pipeline:
	$(call model_run,pipeline)
	$(call model_run,pipeline_one_entry)
