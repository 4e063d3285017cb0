# Protocol models, checked with rumur (make model, outside CI)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS) --value-type int32_t --colour off

MODEL_RUNS := ccu_messages ccu_messages_reset ccu_messages_chain ccu_pipeline

# Each run is a model file and the const lines that it changes.
ccu_messages_source := ccu_messages.m
ccu_messages_deadlock := stuck
ccu_messages_edits :=

ccu_messages_reset_source := ccu_messages.m
ccu_messages_reset_deadlock := stuck
ccu_messages_reset_edits := -e 's/^  RESETS : 0;/  RESETS : 1;/'

ccu_messages_chain_source := ccu_messages.m
ccu_messages_chain_deadlock := stuck
ccu_messages_chain_edits := -e 's/^  CLUSTERS : 2;/  CLUSTERS : 3;/' -e 's/^  OPS : 3;/  OPS : 4;/'

ccu_pipeline_source := ccu_pipeline.m
ccu_pipeline_deadlock := stuttering
ccu_pipeline_edits :=

# Earlier rules, each kept with the counterexample that it gives.
MODEL_HOLES := \
  ccu_messages_renew_offset \
  ccu_messages_rollover_base \
  ccu_messages_release_load \
  ccu_messages_store_load \
  ccu_messages_reset_time \
  ccu_messages_release_chain \
  ccu_pipeline_victim_busy \
  ccu_pipeline_second_miss \
  ccu_pipeline_completion_race \
  ccu_pipeline_store_replay \
  ccu_pipeline_store_load

ccu_messages_renew_offset_source := ccu_messages.m
ccu_messages_renew_offset_deadlock := stuck
ccu_messages_renew_offset_edits := -e 's/^  ROLLOVER_TURNS_RENEW_TO_GET : true;/  ROLLOVER_TURNS_RENEW_TO_GET : false;/'
ccu_messages_renew_offset_expect := older than release consistency allows

ccu_messages_rollover_base_source := ccu_messages.m
ccu_messages_rollover_base_deadlock := stuck
ccu_messages_rollover_base_edits := -e 's/^  ROLLOVER_BASE_FIRST : true;/  ROLLOVER_BASE_FIRST : false;/'
ccu_messages_rollover_base_expect := older than release consistency allows

ccu_messages_release_load_source := ccu_messages.m
ccu_messages_release_load_deadlock := stuck
ccu_messages_release_load_edits := -e 's/^  RELEASE_WAITS_FOR_LOADS : true;/  RELEASE_WAITS_FOR_LOADS : false;/'
ccu_messages_release_load_expect := came after a later RELEASE

ccu_messages_store_load_source := ccu_messages.m
ccu_messages_store_load_deadlock := stuck
ccu_messages_store_load_edits := -e 's/^  STORE_WAITS_FOR_LOAD : true;/  STORE_WAITS_FOR_LOAD : false;/'
ccu_messages_store_load_expect := younger than itself

ccu_messages_reset_time_source := ccu_messages.m
ccu_messages_reset_time_deadlock := stuck
ccu_messages_reset_time_edits := $(ccu_messages_reset_edits) -e 's/^  RESET_TIME_FROM_L2 : true;/  RESET_TIME_FROM_L2 : false;/'
ccu_messages_reset_time_expect := live timestamps stay within half the serial range

ccu_messages_release_chain_source := ccu_messages.m
ccu_messages_release_chain_deadlock := stuck
ccu_messages_release_chain_edits := $(ccu_messages_chain_edits) -e 's/^  RELEASE_ADVANCES_PTS : true;/  RELEASE_ADVANCES_PTS : false;/'
ccu_messages_release_chain_expect := older than release consistency allows

ccu_pipeline_victim_busy_source := ccu_pipeline.m
ccu_pipeline_victim_busy_deadlock := stuttering
ccu_pipeline_victim_busy_edits := -e 's/^  VICTIM_SKIPS_BUSY : true;/  VICTIM_SKIPS_BUSY : false;/'
ccu_pipeline_victim_busy_expect := one request table entry per way

ccu_pipeline_second_miss_source := ccu_pipeline.m
ccu_pipeline_second_miss_deadlock := stuttering
ccu_pipeline_second_miss_edits := -e 's/^  LOAD_WAITS_FOR_ORT_ENTRY : true;/  LOAD_WAITS_FOR_ORT_ENTRY : false;/'
ccu_pipeline_second_miss_expect := one request table entry per line

ccu_pipeline_completion_race_source := ccu_pipeline.m
ccu_pipeline_completion_race_deadlock := stuttering
ccu_pipeline_completion_race_edits := -e 's/^  REPLAY_ON_COMPLETION : true;/  REPLAY_ON_COMPLETION : false;/'
ccu_pipeline_completion_race_expect := another line|deadlock

ccu_pipeline_store_replay_source := ccu_pipeline.m
ccu_pipeline_store_replay_deadlock := stuttering
ccu_pipeline_store_replay_edits := -e 's/^  REPLAY_PASSES_STORE : true;/  REPLAY_PASSES_STORE : false;/'
ccu_pipeline_store_replay_expect := deadlock

ccu_pipeline_store_load_source := ccu_pipeline.m
ccu_pipeline_store_load_deadlock := stuttering
ccu_pipeline_store_load_edits := -e 's/^  STORE_WAITS_FOR_LOAD : true;/  STORE_WAITS_FOR_LOAD : false;/'
ccu_pipeline_store_load_expect := younger than itself

.PHONY: model model-holes

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@echo "model: every run passed"

model-holes: $(MODEL_HOLES:%=$(MODEL_BUILD)/%.found)
	@echo "model-holes: every earlier rule still fails"

# generate and compile

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/ccu_messages.m $(MODEL_SOURCE)/ccu_pipeline.m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $($*_edits) -e '' $(MODEL_SOURCE)/$($*_source) > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $($*_deadlock) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly within the time limit
# and reports no error. A time-out fails.

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E 'failed|deadlock|error' $(MODEL_BUILD)/$*.log | head -5; \
	  echo "$*: FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@touch $@

$(MODEL_BUILD)/%.found: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -Eq '$($*_expect)' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: expected counterexample ($($*_expect)) not found"; exit 1; \
	fi; \
	echo "$*: counterexample found ($($*_expect))"
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
