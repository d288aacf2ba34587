# ------------------------------------------------------------------
# model.mk    Protocol model runs for make model
# ------------------------------------------------------------------

MODEL_DIR   := model/murphi
MODEL_BUILD := build/model
RUMUR       := rumur
MODEL_CC    := cc -std=c11 -O2 -mcx16
MODEL_LIMIT := 300

# Runs: name, source, constant edits, expected outcome. A miss is a
# property the design is known to break, kept in the list until it holds.
MODEL_RUNS := \
  messages:realloc_messages:none:pass \
  messages_dr2:realloc_messages:dr2:fail \
  messages_case1:realloc_messages:case1:fail \
  pipeline:pipeline:none:pass \
  pipeline_ports:pipeline:ports:pass \
  pipeline_dr1:pipeline:dr1:fail \
  pipeline_dr3:pipeline:dr3:fail \
  pipeline_dr3_ops:pipeline:dr3ops:pass \
  arbiter_2:arbiter:arb2:pass \
  arbiter_2_tight:arbiter:arb2tight:fail \
  arbiter_3:arbiter:arb3:pass \
  arbiter_3_tight:arbiter:arb3tight:fail \
  arbiter_3_anyhold:arbiter:arb3anyhold:fail \
  arbiter_4:arbiter:arb4:pass \
  arbiter_4_tight:arbiter:arb4tight:fail \
  arbiter_5:arbiter:arb5:pass \
  arbiter_5_tight:arbiter:arb5tight:fail \
  arbiter_6:arbiter:arb6:pass \
  arbiter_6_tight:arbiter:arb6tight:fail \
  arbiter_3_oldmark:arbiter:arb3old:fail \
  arbiter_4_oldmark:arbiter:arb4old:fail \
  arbiter_6_oldmark:arbiter:arb6old:fail \
  arbiter_6_nomark:arbiter:nomark:fail \
  arbiter_case3:arbiter:case3:pass \
  arbiter_case3_nomark:arbiter:case3nomark:fail

# Constant edits per variant
EDIT_none         :=
EDIT_dr2          := s/^  PER_BANK_CHECK     : true;/  PER_BANK_CHECK     : false;/
EDIT_case1        := s/^  STALL_UNTIL_RAISED : true;/  STALL_UNTIL_RAISED : false;/
EDIT_ports        := s/^  PORTS         : 1;/  PORTS         : 2;/; s/^  ALLOC_ENABLE  : true;/  ALLOC_ENABLE  : false;/
EDIT_dr1          := s/^  DRAIN_EARLY_ONLY   : true;/  DRAIN_EARLY_ONLY   : false;/
EDIT_dr3          := s/^  PER_BANK_RETURN    : true;/  PER_BANK_RETURN    : false;/; s/^  MAP_OPS_PER_CYCLE  : 1;/  MAP_OPS_PER_CYCLE  : 2;/
EDIT_dr3ops       := s/^  MAP_OPS_PER_CYCLE  : 1;/  MAP_OPS_PER_CYCLE  : 2;/
ports              = s/^  PORTS         : 6;/  PORTS         : $(1);/; s/^  REPLAY_BOUND  : 6;/  REPLAY_BOUND  : $(2);/
radix              = s/^  INPUT_RADIX    : 2;/  INPUT_RADIX    : $(1);/
anyhold           := s/^  HOLD_PAIRS     : true;/  HOLD_PAIRS     : false;/
oldmark           := s/^  LOSER_MARK      : false;/  LOSER_MARK      : true;/
EDIT_arb2         := $(call ports,2,1); $(call radix,4)
EDIT_arb2tight    := $(call ports,2,0); $(call radix,4)
EDIT_arb3         := $(call ports,3,5); $(call radix,4)
EDIT_arb3tight    := $(call ports,3,4); $(call radix,4)
EDIT_arb3anyhold  := $(call ports,3,12); $(call radix,4); $(anyhold)
EDIT_arb4         := $(call ports,4,7); $(call radix,3)
EDIT_arb4tight    := $(call ports,4,6); $(call radix,3)
EDIT_arb5         := $(call ports,5,8)
EDIT_arb5tight    := $(call ports,5,7)
EDIT_arb6         := $(call ports,6,11)
EDIT_arb6tight    := $(call ports,6,10)
EDIT_arb3old      := $(call ports,3,12); $(call radix,4); $(anyhold); $(oldmark)
EDIT_arb4old      := $(call ports,4,12); $(oldmark)
EDIT_arb6old      := $(oldmark)
EDIT_nomark       := s/^  STARVATION_MARK : true;/  STARVATION_MARK : false;/
EDIT_case3        := s/^  PATTERN_CASE3  : false;/  PATTERN_CASE3  : true;/; s/^  ROTATE_PORTS   : true;/  ROTATE_PORTS   : false;/; s/^  REPLAY_BOUND  : 6;/  REPLAY_BOUND  : 1;/
EDIT_case3nomark  := $(EDIT_case3); $(EDIT_nomark)

MODEL_RESULTS := $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(word 1,$(subst :, ,$(run))).result)

.PHONY: model
model: $(MODEL_RESULTS)
	@cat $(MODEL_RESULTS)
	@! grep -q UNEXPECTED $(MODEL_RESULTS)
	@if grep -q ' miss ' $(MODEL_RESULTS); then echo "Known misses:"; grep -h ' miss ' $(MODEL_RESULTS) | awk '{print "  " $$1}'; fi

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
	if [ $$$$verdict = $(4) ] || { [ $(4) = miss ] && [ $$$$verdict = fail ]; }; then tag=ok; else tag=UNEXPECTED; fi; \
	printf '%-22s %-10s expected %-5s got %-8s %4ss  %s  %s\n' $(1) $$$$tag $(4) $$$$verdict $$$$seconds "$$$$states" "$$$$message" > $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))
