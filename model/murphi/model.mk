# PROTOCOL MODELS (rumur)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_RUMUR = rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

# Each run is a model with some constants replaced: NAME=VALUE.
# A run with EXPECT must fail with that message, which shows that its check can fail.
protocol_set_SOURCE := rfe_protocol
protocol_set_CONSTANTS :=
protocol_two_sets_SOURCE := rfe_protocol
protocol_two_sets_CONSTANTS := CANDS=2 LOCK_MAX=3 SET0_WAYS=1 SET0_TILES=2 SET1_WAYS=1 SET1_TILES=2
pipeline_SOURCE := rfe_pipeline
pipeline_CONSTANTS :=
pipeline_late_stage_SOURCE := rfe_pipeline
pipeline_late_stage_CONSTANTS := LATE_STAGE=true INVALIDATE=false

protocol_no_reservation_SOURCE := rfe_protocol
protocol_no_reservation_CONSTANTS := $(protocol_two_sets_CONSTANTS) FIX_RESERVATION=false
protocol_no_reservation_EXPECT := oldest parked candidate starved
protocol_no_drain_parked_SOURCE := rfe_protocol
protocol_no_drain_parked_CONSTANTS := $(protocol_two_sets_CONSTANTS) FIX_DRAIN_PARKED=false
protocol_no_drain_parked_EXPECT := window reads a tile of another key or frame
protocol_no_written_state_SOURCE := rfe_protocol
protocol_no_written_state_CONSTANTS := $(protocol_two_sets_CONSTANTS) FIX_WRITTEN_STATE=false
protocol_no_written_state_EXPECT := entry freed with a waiter bit set
protocol_no_give_back_SOURCE := rfe_protocol
protocol_no_give_back_CONSTANTS := $(protocol_two_sets_CONSTANTS) FIX_GIVE_BACK=false
protocol_no_give_back_EXPECT := liveness property .every accepted candidate is released. violated
pipeline_no_held_words_SOURCE := rfe_pipeline
pipeline_no_held_words_CONSTANTS := LATE_STAGE=true FIX_HELD_WORDS=false
pipeline_no_held_words_EXPECT := a tile is valid in at most one way\|window reads a tile of another key or frame
pipeline_no_rmw_SOURCE := rfe_pipeline
pipeline_no_rmw_CONSTANTS := FIX_RMW=false
pipeline_no_rmw_EXPECT := a valid tag names the tile in its data\|window reads a tile of another key or frame
pipeline_no_bypass_SOURCE := rfe_pipeline
pipeline_no_bypass_CONSTANTS := FIX_COMPLETION_BYPASS=false
pipeline_no_bypass_EXPECT := entry freed with a waiter bit set
pipeline_no_reservation_SOURCE := rfe_pipeline
pipeline_no_reservation_CONSTANTS := FIX_RESERVATION=false
pipeline_no_reservation_EXPECT := oldest parked candidate starved
pipeline_no_drain_parked_SOURCE := rfe_pipeline
pipeline_no_drain_parked_CONSTANTS := FIX_DRAIN_PARKED=false
pipeline_no_drain_parked_EXPECT := window reads a tile of another key or frame
pipeline_no_update_bypass_SOURCE := rfe_pipeline
pipeline_no_update_bypass_CONSTANTS := FIX_UPDATE_BYPASS=false
pipeline_no_update_bypass_EXPECT := a live entry is allocated again

MODEL_PASSES := protocol_set protocol_two_sets pipeline pipeline_late_stage
MODEL_FAULTS := protocol_no_reservation protocol_no_drain_parked protocol_no_written_state protocol_no_give_back \
  pipeline_no_held_words pipeline_no_rmw pipeline_no_bypass pipeline_no_reservation pipeline_no_drain_parked \
  pipeline_no_update_bypass

# Every verifier runs two threads, so the runs go one at a time even under make -j.
.PHONY: model
.NOTPARALLEL: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.verifier

# A fault run searches with one thread, so that it stops at the shortest counterexample.
$(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_FAULTS))): MODEL_THREADS := 1

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_PASSES) $(MODEL_FAULTS)))
	@cat $^

MODEL_RUNS := $(MODEL_PASSES) $(MODEL_FAULTS)
MODEL_PROTOCOL_RUNS := $(foreach r,$(MODEL_RUNS),$(if $(filter rfe_protocol,$($(r)_SOURCE)),$(r)))
MODEL_PIPELINE_RUNS := $(foreach r,$(MODEL_RUNS),$(if $(filter rfe_pipeline,$($(r)_SOURCE)),$(r)))

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_PROTOCOL_RUNS))): $(MODEL_SOURCE)/rfe_protocol.m
$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_PIPELINE_RUNS))): $(MODEL_SOURCE)/rfe_pipeline.m

# Replace each constant, then check that every replacement took.
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach c,$($*_CONSTANTS),-e 's/^  $(word 1,$(subst =, ,$(c))): .*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') \
	  $(MODEL_SOURCE)/$($*_SOURCE).m > $@.tmp
	$(foreach c,$($*_CONSTANTS),grep -q '^  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));' $@.tmp &&) true
	mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_PASSES))): $(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	rm -f $@
	start=$$(date +%s); timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  grep -q 'No error found' $(MODEL_BUILD)/$*.log && test $$status -eq 0 || { echo "$*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	  echo "$*: PASS, $$(grep -m1 'states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'), $$((end - start)) s wall" > $@

# A fault run passes only when the verifier stops with the expected error.
$(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_FAULTS))): $(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	rm -f $@
	start=$$(date +%s); timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  test $$status -ne 0 -a $$status -ne 124 && grep -q '$($*_EXPECT)' $(MODEL_BUILD)/$*.log || { echo "$*: FAIL, expected counterexample not found (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	  echo "$*: counterexample found as expected ($($*_EXPECT)), $$(grep -c 'fired\.$$' $(MODEL_BUILD)/$*.log) steps, $$((end - start)) s wall" > $@
