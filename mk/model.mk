# Protocol models

model_default_goal := $(.DEFAULT_GOAL)

MODEL_NAMES := table_update queue_pipeline
MODEL_BUILD := build/models
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Run one model and fail on any error, unmet cover, crash or time-out
$(addprefix model-,$(MODEL_NAMES)): model-%: models/%.m
	@command -v rumur >/dev/null || { echo "model $*: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the verifier"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, log in $(MODEL_BUILD)/$*.log"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover .* (hit|not hit)|states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	  if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	    echo "model $*: FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $*: PASS"

.DEFAULT_GOAL := $(model_default_goal)
