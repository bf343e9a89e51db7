# Murphi models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := messages pipeline

MESSAGES_SWITCHES := ANSWER_AFTER_ACCEPT SNOOP_AFTER_ANSWER WRITEBACKS_CONTINUE COMMIT_ON_ACCEPT GRANT_AFTER_RESPONSE
PIPELINE_SWITCHES := SAMPLE_IN_CYCLE_ONE RELEASING_FLOPS CONSUMED_MARKS SCRUB_WATCHES_BUFFER SNOOP_MARKS_LOST SCRUB_SKIPS_STALE_TAGS HOLD_BEHIND_RESPONSE

.PHONY: model model-counterexamples model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is missing (apt-get install -y rumur)"; exit 1; }
	@command -v gcc >/dev/null 2>&1 || { echo "model: gcc is missing"; exit 1; }

# Check every model with all of its rules in place
model: model-tools
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    model/$$name.m --output $(MODEL_DIR)/$$name.c || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name did not finish within $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A2 "error trace for the error" $(MODEL_DIR)/$$name.log | tail -1; \
	    echo "model: $$name FAILED after $$seconds s, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed in $$seconds s"; \
	done

# Clear each rule in turn and require a counterexample trace
model-counterexamples: model-tools
	@mkdir -p $(MODEL_DIR)
	@for pair in $(foreach s,$(MESSAGES_SWITCHES),messages:$(s)) $(foreach s,$(PIPELINE_SWITCHES),pipeline:$(s)); do \
	  name=$${pair%%:*}; switch=$${pair#*:}; variant=$$name-no-$$switch; \
	  echo "model: checking $$name without $$switch"; \
	  sed "s/^\( *$$switch\) : true;/\1 : false;/" model/$$name.m > $(MODEL_DIR)/$$variant.m; \
	  grep -q "^ *$$switch : false;" $(MODEL_DIR)/$$variant.m || { echo "model: $$switch not found in $$name.m"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    $(MODEL_DIR)/$$variant.m --output $(MODEL_DIR)/$$variant.c || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$variant $(MODEL_DIR)/$$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$variant > $(MODEL_DIR)/$$variant.log 2>&1; \
	  if grep -q "error(s) found" $(MODEL_DIR)/$$variant.log; then \
	    echo "model: $$variant: $$(grep -A2 'error trace for the error' $(MODEL_DIR)/$$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model: $$variant FAILED to give a counterexample"; exit 1; \
	  fi; \
	done
