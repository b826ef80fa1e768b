# Murphi models of the miss/fill/eviction protocol and the bank pipeline

# Included ahead of the top Makefile's own targets, so the default goal is
# put back at the end.
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_SOURCES := model
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS := 2
MODEL_RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --pack-state off
MODEL_SECONDS := 300

# The pipeline model runs twice: two lines that both hold connections, and
# four lines of one pair of which one holds a connection, which is the
# smallest case in which the write buffer fills up while B0 still reads. Only
# the second offers fills for the connection that the line already holds.
PIPELINE_LINES4 := -e 's/^  LINES: 2;/  LINES: 4;/' -e 's/^  FILLED_LINES: 2;/  FILLED_LINES: 1;/' \
	-e 's/^  DUPLICATE_FILLS: false;/  DUPLICATE_FILLS: true;/'
PIPELINE_LINES4_LINES := -e '^  LINES: 4;' -e '^  FILLED_LINES: 1;' -e '^  DUPLICATE_FILLS: true;'

# $(1) run name, $(2) model, $(3) sed edits of the model's constants,
# $(4) grep patterns of the edited lines, each of which must be found once
define model_build
	mkdir -p $(MODEL_DIR)
	sed -e '' $(3) $(MODEL_SOURCES)/$(2).m > $(MODEL_DIR)/$(1).m
	$(if $(3),! cmp -s $(MODEL_SOURCES)/$(2).m $(MODEL_DIR)/$(1).m)
	$(if $(4),test $$(grep -c $(4) $(MODEL_DIR)/$(1).m) -eq $(words $(filter -e,$(4))))
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
endef

# A run passes only when the verifier exits 0 within the time limit and
# reports no error.
define model_pass
	$(call model_build,$(1),$(2),$(3),$(4))
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  sed -n '/error trace/,$$p' $(MODEL_DIR)/$(1).log | head -n 60; \
	  echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	echo "model $(1): PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$(1).log)"
endef

# A fault run sets one switch to its faulty value, and passes only when the
# verifier stops on an expected property. The search runs on two threads, so
# which of several failing properties it meets first can change from run to
# run, and the expected text is an extended regular expression.
# $(1) run name, $(2) model, $(3) switch, $(4) faulty value,
# $(5) expected text, $(6) further sed edits, $(7) their grep patterns
define model_fault
	$(call model_build,$(1),$(2),-e 's/^  $(3): [a-z]*;/  $(3): $(4);/' $(6),-e '^  $(3): $(4);' $(7))
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '$(5)' $(MODEL_DIR)/$(1).log; then \
	  echo "fault $(1): caught, $$(grep -m 1 -o -E '$(5)' $(MODEL_DIR)/$(1).log)"; \
	else echo "fault $(1): NOT CAUGHT (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; fi
endef

.PHONY: model model-faults model-tools

# rumur comes from Debian's packages
model-tools:
	command -v $(RUMUR) > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)


model: model-tools
	$(call model_pass,message,message,)
	$(call model_pass,pipeline,pipeline,)
	$(call model_pass,pipeline_lines4,pipeline,$(PIPELINE_LINES4),$(PIPELINE_LINES4_LINES))

model-faults: model-tools
	$(call model_fault,message_record_acks,message,RECORD_ACKS,false,invariant "data" failed)
	$(call model_fault,message_record_highest,message,RECORD_HIGHEST,false,invariant "data" failed)
	$(call model_fault,message_ack_every_base,message,ACK_EVERY_BASE,false,liveness property "every packet can be acknowledged" violated)
	$(call model_fault,message_take_back,message,TAKE_BACK,false,deadlock)
	$(call model_fault,message_fill_ready,message,FILL_READY_AFTER_RESET,false,invariant "ownership" failed)
	$(call model_fault,message_resend_offered,message,RESEND_WHILE_OFFERED,false,invariant "data" failed)
	$(call model_fault,message_wait_credit,message,EVENTS_WAIT_FOR_CREDIT,true,deadlock)
	$(call model_fault,pipeline_no_hold,pipeline,HOLD,false,differs from the reference)
	$(call model_fault,pipeline_hold,pipeline,HOLD_NEAR_HALF,false,differs from the reference)
	$(call model_fault,pipeline_advance,pipeline,ADVANCE_FROM_AHEAD,false,differs from the reference)
	$(call model_fault,pipeline_nack,pipeline,FORWARD_NACK,false,differs from the reference)
	$(call model_fault,pipeline_b3,pipeline,FORWARD_FROM_B3,false,no holder has its line|newer copy is in flight)
	$(call model_fault,pipeline_fill,pipeline,FILL_FORWARDS,false,newer copy is in flight|differs from the reference)
	$(call model_fault,pipeline_keep_entry,pipeline,KEEP_MATCHED_ENTRY,false,no holder has its line|newer copy is in flight)
	$(call model_fault,pipeline_events,pipeline,RESERVE_EVENTS,false,event queue overflow)
	$(call model_fault,pipeline_evictions,pipeline,RESERVE_EVICTIONS,false,eviction buffer overflow)
	$(call model_fault,pipeline_drain,pipeline,DRAIN_PAST_MATCH,false,write buffer overflow,$(PIPELINE_LINES4),$(PIPELINE_LINES4_LINES))
	$(call model_fault,pipeline_close,pipeline,CLOSE_PAIR_WHEN_FULL,false,write buffer overflow,$(PIPELINE_LINES4),$(PIPELINE_LINES4_LINES))
	$(call model_fault,pipeline_close_stage,pipeline,CLOSE_ON_B3_REGISTER,false,write buffer overflow,$(PIPELINE_LINES4),$(PIPELINE_LINES4_LINES))

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
