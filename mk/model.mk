# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_DIR := build/model

# Each run is name, model, expected verdict and the constants it changes.
# The pipeline runs with free traffic check the partition against clears and
# updates in any order, so they leave out the check against the walker's
# intent and shrink the address range to finish. Each fail run switches off
# one rule that the design relies on, so its model must report an error.
MODEL_RUNS := \
  bank_messages:bank_messages:pass: \
  bank_pipeline:bank_pipeline:pass: \
  bank_pipeline_free:bank_pipeline:pass:EARLY_CLEAR=true,CHECK_INTENT=false,WORDS=2 \
  bank_pipeline_free_stall:bank_pipeline:pass:EARLY_CLEAR=true,CHECK_INTENT=false,ENTRIES=1 \
  bank_messages_unordered_zero:bank_messages:fail:ZERO_WRITE_BLOCKS_WORD=false \
  bank_pipeline_early_clear:bank_pipeline:fail:EARLY_CLEAR=true

.PHONY: model

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  IFS=: read -r name source expect settings <<< "$$run"; \
	  echo "== $$name: preparing models/$$source.m $${settings:+with $$settings}"; \
	  cp models/$$source.m $(MODEL_DIR)/$$name.m; \
	  for setting in $${settings//,/ }; do \
	    constant=$${setting%%=*}; \
	    value=$${setting#*=}; \
	    grep -q "^  $$constant: .*;" $(MODEL_DIR)/$$name.m || { echo "== $$name: FAIL, no constant $$constant"; exit 1; }; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  echo "== $$name: generating and compiling"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  echo "== $$name: checking, log in $(MODEL_DIR)/$$name.log"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*/   /'; \
	  found=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$$name.log | grep -v -e 'error trace' -e '^[[:space:]]*$$' | head -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ -n "$$found" ]; then echo "   error: $$found"; fi; \
	  if [ $$code -eq 124 ]; then \
	    echo "== $$name: FAIL, no verdict within $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ "$$expect" = pass ] && [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "== $$name: PASS in $$elapsed s"; \
	  elif [ "$$expect" = fail ] && [ $$code -ne 0 ] && [ -n "$$found" ]; then \
	    echo "== $$name: fails as it must, in $$elapsed s"; \
	  elif [ "$$expect" = pass ]; then \
	    echo "== $$name: FAIL"; failed=1; \
	  else \
	    echo "== $$name: FAIL, the switched-off rule was not missed"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
