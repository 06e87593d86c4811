# MURPHI MODELS

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 2 --deadlock-detection off

# The rounds runs move a line on the egress path as two halves, with a skid
# of three halves (six beats). With four beats they take about three times
# as long.
MESSAGES_HALVES := -e 's/^  BEATS: 4;/  BEATS: 2;/' -e 's/^  SKID: 6;/  SKID: 3;/'
MESSAGES_ROUNDS := -e 's/^  ROUNDS0: 1;/  ROUNDS0: 2;/' -e 's/^  WINDOW1: 1;/  WINDOW1: 0;/' \
  -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  DISABLES: 1;/  DISABLES: 0;/' $(MESSAGES_HALVES)

# Each run is a copy of a model with some constants rewritten. A run that
# names an error must stop on exactly that error, and any other run must pass.
# Arguments: run name, model, sed expressions, expected error.
define model_run
$(MODEL_BUILD)/$(1).log: $(MODEL_SOURCE)/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	if [ -z "$(4)" ]; then \
	  $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 && grep -q 'No error found' $(MODEL_BUILD)/$(1).out; \
	else \
	  ! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 && grep -q '$(4)' $(MODEL_BUILD)/$(1).out; \
	fi
	grep 'states, .* rules fired' $(MODEL_BUILD)/$(1).out
	mv $(MODEL_BUILD)/$(1).out $(MODEL_BUILD)/$(1).log

MODEL_LOGS += $(MODEL_BUILD)/$(1).log
endef

# PASSING RUNS
$(eval $(call model_run,messages,messages,,))
$(eval $(call model_run,messages_resend,messages,-e 's/^  RESEND_FIRST: 0;/  RESEND_FIRST: 1;/',))
$(eval $(call model_run,messages_skid,messages,-e 's/^  SKID: 6;/  SKID: 4;/',))
$(eval $(call model_run,messages_rounds,messages,$(MESSAGES_ROUNDS),))
$(eval $(call model_run,messages_rounds_resend,messages,$(MESSAGES_ROUNDS) -e 's/^  RESEND_FIRST: 0;/  RESEND_FIRST: 1;/',))
$(eval $(call model_run,messages_rounds_credit,messages,$(MESSAGES_ROUNDS) -e 's/^  CREDITS: 2;/  CREDITS: 1;/',))
$(eval $(call model_run,pipeline,pipeline,,))

# COUNTEREXAMPLES
$(eval $(call model_run,messages_rule2,messages,$(MESSAGES_ROUNDS) -e 's/^  RULE2: 1;/  RULE2: 0;/' -e 's/^  ABORTS: 1;/  ABORTS: 0;/',contributions of two rounds in one line))
$(eval $(call model_run,messages_rule3,messages,-e 's/^  LINES0: 2;/  LINES0: 1;/' -e 's/^  ROUNDS: 2;/  ROUNDS: 1;/' -e 's/^  RULE3: 1;/  RULE3: 0;/' -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  DISABLES: 1;/  DISABLES: 0;/' -e 's/^  ABORTS: 1;/  ABORTS: 0;/' -e 's/^  CREDITS: 2;/  CREDITS: 1;/' -e 's/^  RESEND_FIRST: 0;/  RESEND_FIRST: 1;/',reduction finishes))
# messages_outq has one line of two rounds. With two lines the any-order
# queue breaks the queue order check before the round order check.
$(eval $(call model_run,messages_outq,messages,$(MESSAGES_ROUNDS) -e 's/^  LINES0: 2;/  LINES0: 1;/' -e 's/^  OUTQ_FIFO: 1;/  OUTQ_FIFO: 0;/',rounds of a line leave egress out of order))
$(eval $(call model_run,messages_flight,messages,-e 's/^  COUNT_FLIGHT: 1;/  COUNT_FLIGHT: 0;/',beat lost in a full skid))
$(eval $(call model_run,pipeline_bubbles,pipeline,-e 's/^  MAX_BUBBLES: 1;/  MAX_BUBBLES: 2;/',sum reaches the write stage before its line commits))
$(eval $(call model_run,pipeline_match,pipeline,-e 's/^  MATCH_WRITES: 1;/  MATCH_WRITES: 0;/',sum misses or repeats a contribution))

.PHONY: model
model: $(MODEL_LOGS)
