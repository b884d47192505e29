MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
# Debian package rumur, not run in CI
RUMUR ?= rumur
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-plan
.PRECIOUS: $(MODEL_BUILD)/%.m

# DESIGN RULES
model: $(MODEL_BUILD)/messages $(MODEL_BUILD)/pipeline
	@cd $(MODEL_BUILD) && for m in messages pipeline; do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) ./$$m > $$m.log 2>&1; status=$$?; \
	  grep -h "cover\|error\|states, " $$m.log; \
	  echo "$$m: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "$$m: FAILED, see $(MODEL_BUILD)/$$m.log"; exit 1; fi; \
	done

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# EARLIER RULES
# Each variant puts back one superseded rule (wake on each grant, replay
# granted whatever its ticket, response credit for pops only, push data
# fetched after the grant) or makes the wake path shorter than the park path.
# It must fail with the listed error, which shows that the model finds that case.
#   variant:model:constant:value:error
MODEL_PLAN := \
  messages-wake:messages:WAKE_ON_STATE:false:no_lost_wake-up \
  messages-order:messages:REPLAY_IN_ORDER:false:out_of_ticket_order \
  messages-credit:messages:CREDIT_EVERY_GRANT:false:response_buffer_overflow \
  pipeline-wake:pipeline:WAKE_ON_STATE:false:no_lost_wake-up \
  pipeline-order:pipeline:REPLAY_IN_ORDER:false:out_of_ticket_order \
  pipeline-credit:pipeline:CREDIT_EVERY_GRANT:false:response_buffer_overflow \
  pipeline-write:pipeline:WRITE_DELAY:4:before_its_push_wrote_it \
  pipeline-latency:pipeline:WAKE_DELAY:4:wake_finds_no_waiter_entry

model-plan:
	@mkdir -p $(MODEL_BUILD)
	@missed=0; for entry in $(MODEL_PLAN); do \
	  variant=$$(echo $$entry | cut -d: -f1); model=$$(echo $$entry | cut -d: -f2); \
	  name=$$(echo $$entry | cut -d: -f3); value=$$(echo $$entry | cut -d: -f4); \
	  expect=$$(echo $$entry | cut -d: -f5 | tr _ ' '); \
	  sed "s/^\(  $$name:\) [a-z0-9]*;/\1 $$value;/" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/$$variant.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$$variant.m || { echo "$$variant: $$name not set"; exit 1; }; \
	  $(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$$variant.c $(MODEL_BUILD)/$$variant.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$variant $(MODEL_BUILD)/$$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$variant > $(MODEL_BUILD)/$$variant.log 2>&1; \
	  if grep -q "$$expect" $(MODEL_BUILD)/$$variant.log; then \
	    echo "$$variant: $$name = $$value fails as expected ($$expect)"; \
	  else \
	    echo "$$variant: $$name = $$value did not fail with '$$expect'"; missed=1; \
	  fi; \
	done; exit $$missed
