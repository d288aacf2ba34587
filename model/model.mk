# ------------------------------------------------------------------
# model.mk    Protocol model runs for make model
# ------------------------------------------------------------------

MODEL_DIR   := model/murphi
MODEL_BUILD := build/model
RUMUR       := rumur
MODEL_CC    := cc -std=c11 -O2 -mcx16
MODEL_LIMIT := 300

# Runs: name, source, constant edits, expected outcome
MODEL_RUNS := \
  messages:realloc_messages:none:pass \
  messages_dr2:realloc_messages:dr2:fail \
  messages_case1:realloc_messages:case1:fail \
  pipeline:pipeline:main:pass \
  pipeline_dr1:pipeline:dr1:fail \
  pipeline_dr3:pipeline:dr3:fail \
  pipeline_dr3_ops:pipeline:dr3ops:pass \
  arbiter_2:pipeline:arb2pass:pass \
  arbiter_2_tight:pipeline:arb2tight:fail \
  arbiter_3:pipeline:arb3:pass \
  arbiter_3_tight:pipeline:arb3tight:fail \
  arbiter_3_contract:pipeline:arb3contract:fail \
  arbiter_6:pipeline:arb6:pass \
  arbiter_6_nomark:pipeline:arb6nomark:fail

# Constant edits per variant
EDIT_none         :=
EDIT_dr2          := s/^  PER_BANK_CHECK     : true;/  PER_BANK_CHECK     : false;/
EDIT_case1        := s/^  STALL_UNTIL_RAISED : true;/  STALL_UNTIL_RAISED : false;/
EDIT_main         := s/^  CHECK_REPLAYS : true;/  CHECK_REPLAYS : false;/
EDIT_dr1          := $(EDIT_main); s/^  DRAIN_EARLY_ONLY   : true;/  DRAIN_EARLY_ONLY   : false;/
EDIT_dr3          := $(EDIT_main); s/^  PER_BANK_RETURN    : true;/  PER_BANK_RETURN    : false;/; s/^  MAP_OPS_PER_CYCLE  : 1;/  MAP_OPS_PER_CYCLE  : 2;/
EDIT_dr3ops       := $(EDIT_main); s/^  MAP_OPS_PER_CYCLE  : 1;/  MAP_OPS_PER_CYCLE  : 2;/
EDIT_arb2         := s/^  ALLOC_ENABLE  : true;/  ALLOC_ENABLE  : false;/
EDIT_arb2pass     := $(EDIT_arb2); s/^  REPLAY_BOUND  : 2;/  REPLAY_BOUND  : 1;/
EDIT_arb2tight    := $(EDIT_arb2); s/^  REPLAY_BOUND  : 2;/  REPLAY_BOUND  : 0;/
EDIT_one_bank     := s/^  NUM_BANKS     : 2;/  NUM_BANKS     : 1;/; s/^  NUM_WARPS     : 2;/  NUM_WARPS     : 1;/; s/^  NUM_FIELDS    : 2;/  NUM_FIELDS    : 1;/; s/^  ACCESS_SEGMENTS : 3;/  ACCESS_SEGMENTS : 1;/; $(EDIT_arb2)
EDIT_arb3         := $(EDIT_one_bank); s/^  READ_PORTS    : 1;/  READ_PORTS    : 3;/; s/^  WRITE_PORTS   : 1;/  WRITE_PORTS   : 0;/; s/^  REPLAY_BOUND  : 2;/  REPLAY_BOUND  : 4;/
EDIT_arb3tight    := $(EDIT_one_bank); s/^  READ_PORTS    : 1;/  READ_PORTS    : 3;/; s/^  WRITE_PORTS   : 1;/  WRITE_PORTS   : 0;/; s/^  REPLAY_BOUND  : 2;/  REPLAY_BOUND  : 3;/
EDIT_arb3contract := $(EDIT_arb3); s/^  REPLAY_BOUND  : 4;/  REPLAY_BOUND  : 8;/; s/^  MARK_SAME_CYCLE    : true;/  MARK_SAME_CYCLE    : false;/
EDIT_arb6         := $(EDIT_one_bank); s/^  READ_PORTS    : 1;/  READ_PORTS    : 4;/; s/^  WRITE_PORTS   : 1;/  WRITE_PORTS   : 2;/; s/^  REPLAY_BOUND  : 2;/  REPLAY_BOUND  : 12;/
EDIT_arb6nomark   := $(EDIT_arb6); s/^  STARVATION_MARK    : true;/  STARVATION_MARK    : false;/

MODEL_RESULTS := $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(word 1,$(subst :, ,$(run))).result)

.PHONY: model
model: $(MODEL_RESULTS)
	@cat $(MODEL_RESULTS)
	@! grep -q UNEXPECTED $(MODEL_RESULTS)

# A run that times out, or whose verdict is not the expected one, is UNEXPECTED.
define model_run
$(MODEL_BUILD)/$(1).result: $(MODEL_DIR)/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '$$(EDIT_$(3))' $$< > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads 4 --pack-state off --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | head -1); \
	if [ $$$$rc -eq 124 ]; then verdict=timeout; \
	elif grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then verdict=pass; \
	elif grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log; then verdict=fail; \
	else verdict=crash; fi; \
	message=$$$$( (grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; grep -o 'liveness property "[^"]*"' $(MODEL_BUILD)/$(1).log | head -1) | sed 's/^[[:space:]]*//' | tr -s '\n' ' '); \
	if [ $$$$verdict = $(4) ]; then tag=ok; else tag=UNEXPECTED; fi; \
	printf '%-22s %-10s expected %-5s got %-8s %4ss  %s  %s\n' $(1) $$$$tag $(4) $$$$verdict $$$$seconds "$$$$states" "$$$$message" > $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))
