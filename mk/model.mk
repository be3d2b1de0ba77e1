# Murphi models of the slice

# Keep whichever goal the other makefiles chose as the default
model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_NAMES := chunk_protocol accumulate_pipeline
MODEL_TIMEOUT := 300

.PHONY: model model-tools

# Install rumur when it is missing
model-tools:
	@command -v rumur > /dev/null 2>&1 || { \
	  echo "model: rumur not found, installing the Debian package"; \
	  { apt-get update && apt-get install -y rumur; } > /dev/null 2>&1 && command -v rumur > /dev/null 2>&1; \
	} || { echo "model: rumur is missing and apt-get could not install it; install the package rumur"; exit 1; }

# Generate each checker and compile it
$(MODEL_BUILD)/%: model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	@rumur --colour off --output $@.c $<
	@cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# Run every checker, then fail if any of them failed
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@passed=0; failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, still running after $(MODEL_TIMEOUT) s"; failed=$$((failed + 1)); \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAILED after $$seconds s ($$explored), see $$log"; \
	    sed -n '/error trace for the error/{n;n;p;}' $$log | sed 's/^[[:space:]]*/  /'; \
	    grep -E 'not hit' $$log | sed 's/^[[:space:]]*/  /'; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "model: $$name passed, $$explored in $$seconds s"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(model_default_goal)
