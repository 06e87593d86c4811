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

# The runs from before rule 5 keep their senders, which keep rules 1 to 4
# only, and check them against the engine with its reservation.
MESSAGES_OLD := -e 's/^  RULE5: 1;/  RULE5: 0;/'

MESSAGES_SETS := -e 's/^  SETS: 1;/  SETS: 2;/' -e 's/^  WINDOW1: 1;/  WINDOW1: 0;/' $(MESSAGES_HALVES)
MESSAGES_LINES3 := -e 's/^  LINES0: 2;/  LINES0: 3;/'
MESSAGES_MEMBER := -e 's/^  SOURCES: 2;/  SOURCES: 3;/' -e 's/^  MEMBER1: 0;/  MEMBER1: 2;/' -e 's/^  MEMBERS1: 2;/  MEMBERS1: 1;/' $(MESSAGES_HALVES)
MESSAGES_PAIR := -e 's/^  SOURCES: 2;/  SOURCES: 4;/' -e 's/^  MEMBER1: 0;/  MEMBER1: 2;/' $(MESSAGES_HALVES)
MESSAGES_PLAIN := -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  DISABLES: 1;/  DISABLES: 0;/'
MESSAGES_NO_ABORT := -e 's/^  ABORTS: 1;/  ABORTS: 0;/'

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
$(eval $(call model_run,messages,messages,$(MESSAGES_OLD),))
$(eval $(call model_run,messages_resend,messages,$(MESSAGES_OLD) -e 's/^  RESEND_FIRST: 0;/  RESEND_FIRST: 1;/',))
$(eval $(call model_run,messages_skid,messages,$(MESSAGES_OLD) -e 's/^  SKID: 6;/  SKID: 4;/',))
# messages_rounds and messages_rounds_resend keep their abort, which they
# checked before the reservation came, and now take about six minutes each,
# past the five minutes that the other runs keep to.
$(eval $(call model_run,messages_rounds,messages,$(MESSAGES_OLD) $(MESSAGES_ROUNDS),))
$(eval $(call model_run,messages_rounds_resend,messages,$(MESSAGES_OLD) $(MESSAGES_ROUNDS) -e 's/^  RESEND_FIRST: 0;/  RESEND_FIRST: 1;/',))
$(eval $(call model_run,messages_rounds_credit,messages,$(MESSAGES_OLD) $(MESSAGES_ROUNDS) -e 's/^  CREDITS: 2;/  CREDITS: 1;/',))
$(eval $(call model_run,messages_open,messages,,))
$(eval $(call model_run,messages_rounds_open,messages,$(MESSAGES_ROUNDS),))
$(eval $(call model_run,messages_sets,messages,$(MESSAGES_SETS) $(MESSAGES_PLAIN) $(MESSAGES_NO_ABORT) -e 's/^  LINES0: 2;/  LINES0: 5;/',))
$(eval $(call model_run,messages_sets_abort,messages,$(MESSAGES_SETS) $(MESSAGES_LINES3) $(MESSAGES_PLAIN),))
$(eval $(call model_run,messages_sets_disable,messages,$(MESSAGES_SETS) $(MESSAGES_LINES3) $(MESSAGES_NO_ABORT),))
$(eval $(call model_run,messages_member,messages,$(MESSAGES_MEMBER),))
$(eval $(call model_run,messages_member_lines,messages,$(MESSAGES_MEMBER) $(MESSAGES_NO_ABORT) -e 's/^  LINES1: 1;/  LINES1: 2;/',))
$(eval $(call model_run,messages_pair,messages,$(MESSAGES_PAIR) -e 's/^  LINES0: 2;/  LINES0: 1;/',))
$(eval $(call model_run,messages_pair_lines,messages,$(MESSAGES_PAIR) $(MESSAGES_NO_ABORT),))
$(eval $(call model_run,pipeline,pipeline,,))

# COUNTEREXAMPLES
$(eval $(call model_run,messages_rule2,messages,$(MESSAGES_OLD) $(MESSAGES_ROUNDS) -e 's/^  RULE2: 1;/  RULE2: 0;/' -e 's/^  ABORTS: 1;/  ABORTS: 0;/',contributions of two rounds in one line))
$(eval $(call model_run,messages_rule3,messages,$(MESSAGES_OLD) -e 's/^  LINES0: 2;/  LINES0: 1;/' -e 's/^  ROUNDS: 2;/  ROUNDS: 1;/' -e 's/^  RULE3: 1;/  RULE3: 0;/' -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  DISABLES: 1;/  DISABLES: 0;/' -e 's/^  ABORTS: 1;/  ABORTS: 0;/' -e 's/^  CREDITS: 2;/  CREDITS: 1;/' -e 's/^  RESEND_FIRST: 0;/  RESEND_FIRST: 1;/',reduction finishes))
# messages_outq has one line of two rounds. With two lines the any-order
# queue breaks the queue order check before the round order check.
$(eval $(call model_run,messages_outq,messages,$(MESSAGES_OLD) $(MESSAGES_ROUNDS) -e 's/^  LINES0: 2;/  LINES0: 1;/' -e 's/^  OUTQ_FIFO: 1;/  OUTQ_FIFO: 0;/',rounds of a line leave egress out of order))
$(eval $(call model_run,messages_flight,messages,$(MESSAGES_OLD) -e 's/^  COUNT_FLIGHT: 1;/  COUNT_FLIGHT: 0;/',beat lost in a full skid))
# messages_rule5 has senders that keep rules 1 to 4 and resend refused lines,
# in any order, before any new line, and an engine without the reservation.
# messages_race has senders that keep rule 5 as first given, which lets a
# source have two open lines in a set.
$(eval $(call model_run,messages_rule5,messages,$(MESSAGES_LINES3) $(MESSAGES_PLAIN) $(MESSAGES_NO_ABORT) -e 's/^  WINDOW1: 1;/  WINDOW1: 0;/' \
  -e 's/^  FIRST_RULE5: 0;/  FIRST_RULE5: 1;/' -e 's/^  RESEND_ORDER: 1;/  RESEND_ORDER: 0;/' \
  -e 's/^  RESERVATION: 1;/  RESERVATION: 0;/',reduction finishes))
$(eval $(call model_run,messages_race,messages,$(MESSAGES_ROUNDS) $(MESSAGES_NO_ABORT) -e 's/^  FIRST_RULE5: 0;/  FIRST_RULE5: 1;/',reduction finishes))
$(eval $(call model_run,messages_abort,messages,$(MESSAGES_PLAIN) -e 's/^  WINDOW1: 1;/  WINDOW1: 0;/' -e 's/^  ABORT_OPEN: 1;/  ABORT_OPEN: 0;/',reduction finishes))
$(eval $(call model_run,pipeline_bubbles,pipeline,-e 's/^  MAX_BUBBLES: 1;/  MAX_BUBBLES: 2;/',sum reaches the write stage before its line commits))
$(eval $(call model_run,pipeline_match,pipeline,-e 's/^  MATCH_WRITES: 1;/  MATCH_WRITES: 0;/',sum misses or repeats a contribution))

.PHONY: model
model: $(MODEL_LOGS)
