# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAMES := lcas_exchange list_switch

# Each variant turns on one rule that the models reject, or one seeded fault, and must
# fail with its message. Rules of the specification as first written come first.
MODEL_VARIANTS := \
  lcas_exchange.SPEC_RSACK \
  lcas_exchange.SPEC_RSACK_QUIET \
  lcas_exchange.ACK_ACROSS_GAP \
  lcas_exchange.SPEC_ALARM \
  lcas_exchange.SPEC_MST \
  lcas_exchange.SPEC_MST_FAR \
  lcas_exchange.MST_PER_SQ \
  lcas_exchange.KEEP_CTRL_ON_BAD \
  lcas_exchange.FAR_SKIPS_ADD \
  lcas_exchange.SINK_NO_ACK \
  lcas_exchange.NO_FAIL_REPORT \
  lcas_exchange.ADD_NOT_IN_GROUP \
  lcas_exchange.DNU_NOT_IN_GROUP \
  list_switch.NO_STALL \
  list_switch.READY_AT_CLOSE \
  list_switch.NO_HEAD_COPY \
  list_switch.NO_READY_UNCHANGED \
  list_switch.NO_WRITE_CANCEL \
  list_switch.ONE_CREDIT_LEFT

model_expect.lcas_exchange.SPEC_RSACK := RS-Ack toggled while no change was pending
model_expect.lcas_exchange.SPEC_RSACK_QUIET := RS-Ack taken for a change that the sink had not seen
model_expect.lcas_exchange.ACK_ACROSS_GAP := RS-Ack toggled while no change was pending
model_expect.lcas_exchange.SPEC_ALARM := sequence alarm with a correct far end
model_expect.lcas_exchange.SPEC_MST := does not show its status
model_expect.lcas_exchange.SPEC_MST_FAR := far end marked DNU a member that never failed
model_expect.lcas_exchange.MST_PER_SQ := does not show its status
model_expect.lcas_exchange.KEEP_CTRL_ON_BAD := payload list differs
model_expect.lcas_exchange.FAR_SKIPS_ADD := unexpected CTRL change between two good strings
model_expect.lcas_exchange.SINK_NO_ACK := RS-Ack never came for a change that the sink saw
model_expect.lcas_exchange.NO_FAIL_REPORT := liveness property "dead member is marked DNU" violated
model_expect.lcas_exchange.ADD_NOT_IN_GROUP := liveness property "healthy member is added" violated
model_expect.lcas_exchange.DNU_NOT_IN_GROUP := far end marked DNU a member that never failed
model_expect.list_switch.NO_STALL := port B writes the record that port A reads
model_expect.list_switch.READY_AT_CLOSE := switch exposes a list
model_expect.list_switch.NO_HEAD_COPY := read of undefined value in head
model_expect.list_switch.NO_READY_UNCHANGED := deadlock
model_expect.list_switch.NO_WRITE_CANCEL := consecutive read of the record that port B writes
model_expect.list_switch.ONE_CREDIT_LEFT := read without a credit

# A liveness failure shows only after the whole search, so those variants take more threads.
model_threads.lcas_exchange.NO_FAIL_REPORT := $(MODEL_THREADS)
model_threads.lcas_exchange.ADD_NOT_IN_GROUP := $(MODEL_THREADS)
model_threads.lcas_exchange.DNU_NOT_IN_GROUP := $(MODEL_THREADS)

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: $(addprefix model-check-,$(MODEL_NAMES)) $(addprefix model-variant-,$(MODEL_VARIANTS))
	@echo "model: all models pass and all $(words $(MODEL_VARIANTS)) variants fail as expected"

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run one model, which must finish without error within the time limit
model-check-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@if ! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  tail -n 40 $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED (log in $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@grep -q "No error found" $(MODEL_BUILD)/$*.log
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $* /'

# Build one variant, which must fail with its own message. One thread keeps the first
# error found the same from run to run.
model-variant-%: | $(MODEL_BUILD)
	@echo "model: variant $* must fail"
	@sed 's/^  $(subst .,,$(suffix $*)) : false;/  $(subst .,,$(suffix $*)) : true;/' \
	  model/$(basename $*).m > $(MODEL_BUILD)/$*.m
	@grep -q '^  $(subst .,,$(suffix $*)) : true;' $(MODEL_BUILD)/$*.m
	@$(RUMUR) --quiet --threads $(or $(model_threads.$*),1) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*.verifier $(MODEL_BUILD)/$*.c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*.verifier > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "model: variant $* passed, so its check cannot fail"; \
	  exit 1; \
	fi
	@if ! grep -qF '$(model_expect.$*)' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.log; \
	  echo "model: variant $* failed for another reason"; \
	  exit 1; \
	fi
	@echo "model: variant $* fails: $(model_expect.$*)"
