RUMUR ?= rumur
CC = gcc
BUILD ?= ../build/model
LIMIT ?= 300

RUMURFLAGS = --quiet --colour off --deadlock-detection stuck --threads 1
CFLAGS = -std=c11 -O2 -mcx16

# runs that must find no error
PASS = messages messages_reads3 messages_writes3 messages_resets pipeline

# runs that must find the counterexample of a rule that was replaced
FAIL = messages_no_drain messages_front_end messages_backing_store \
       messages_owed_beats messages_owed_response \
       pipeline_no_replay pipeline_replay_acks pipeline_replay_mappings pipeline_strict_hit

messages_model = clp_messages.m
messages_reads3_model = clp_messages.m
messages_reads3_set = READ_BUDGET=3
messages_writes3_model = clp_messages.m
messages_writes3_set = WRITE_BUDGET=3 FLUSH_BUDGET=0
messages_resets_model = clp_messages.m
messages_resets_set = RESETS_ALONE=true
pipeline_model = clp_remap_pipeline.m

messages_no_drain_model = clp_messages.m
messages_no_drain_set = FLUSH_DRAINS_LANES=false
messages_no_drain_expect = every settled line is where its mapping says
messages_front_end_model = clp_messages.m
messages_front_end_set = RESETS_ALONE=true FRONT_END_SHARES_DRAM_RESET=false
messages_front_end_expect = beat owed to an earlier request taken as data
messages_backing_store_model = clp_messages.m
messages_backing_store_set = RESETS_ALONE=true BACKING_STORE_SHARES_DRAM_RESET=false
messages_backing_store_expect = response owed to an earlier fetch taken for a later lookup
messages_owed_beats_model = clp_messages.m
messages_owed_beats_set = RESETS_ALONE=true DRAM_SIDE_DISCARDS_OWED=false
messages_owed_beats_expect = beat owed to an earlier request taken as data
messages_owed_response_model = clp_messages.m
messages_owed_response_set = RESETS_ALONE=true REMAP_DISCARDS_OWED=false
messages_owed_response_expect = response owed to an earlier fetch taken for a later lookup
pipeline_no_replay_model = clp_remap_pipeline.m
pipeline_no_replay_set = REPLAY_STALE_OPS=false
pipeline_no_replay_expect = no tag lost
pipeline_replay_acks_model = clp_remap_pipeline.m
pipeline_replay_acks_set = REPLAY_IN_ORDER=false
pipeline_replay_acks_expect = acknowledgments out of update order
pipeline_replay_mappings_model = clp_remap_pipeline.m
pipeline_replay_mappings_set = REPLAY_IN_ORDER=false UPDATE_LIMIT=1
pipeline_replay_mappings_expect = mappings of lane 0 out of lookup order
pipeline_strict_hit_model = clp_remap_pipeline.m
pipeline_strict_hit_set = HIT_BOUND_STRICT=true
pipeline_strict_hit_expect = hit reached the lane after cycle 7

.PHONY: all pass fail clean $(PASS) $(FAIL)

all: pass fail

pass: $(PASS)

fail: $(FAIL)

$(BUILD):
	mkdir -p $@

# a constant NAME=VALUE replaces the line "  NAME: ...;" of the model
settings = $(foreach s,$($(1)_set),-e 's/^  $(word 1,$(subst =, ,$(s))): [^;]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/')

define checker
$(BUILD)/$(1).m: $($(1)_model) Makefile | $(BUILD)
	sed -e '' $(call settings,$(1)) $$< > $$@
	for s in $($(1)_set); do grep -q "^  $$$${s%%=*}: $$$${s#*=};" $$@ || { echo "$(1): no constant $$$$s"; exit 1; }; done

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach r,$(PASS) $(FAIL),$(eval $(call checker,$(r))))

$(PASS): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q "No error found" $<.log && ! grep -q "^.0 states" $<.log; then \
	  echo "$@: no error, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $<.log)"; \
	else \
	  echo "$@: FAILED (exit $$status), see $<.log"; grep -m2 "failed\|deadlock\|liveness" $<.log; exit 1; \
	fi

$(FAIL): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$($@_expect)" $<.log; then \
	  echo "$@: counterexample found as expected, $$(grep -m1 'failed' $<.log | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$@: expected counterexample not found (exit $$status), see $<.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
