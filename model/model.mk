# MURPHI MODELS
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODELS := connection pipeline
MODEL_CHECKERS := $(MODELS:%=$(MODEL_BUILD)/%)

.PHONY: model model-rumur

model-rumur:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

# The thread count is fixed when rumur generates the checker.
$(MODEL_CHECKERS): $(MODEL_BUILD)/%: model/%.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# A run past the limit, a checker that crashes or a log without the closing
# verdict all fail. The checker's status is caught by hand, because the shell
# runs with -e and would stop before the trace is printed.
model: model-rumur $(MODEL_CHECKERS)
	@for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$name passed in $$seconds s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $$log)"; \
	  else \
	    sed -n '/error trace for/,/End of the error trace/p' $$log | grep -v 'Undefined$$' | head -n 200 || true; \
	    if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_LIMIT) s" >&2; fi; \
	    echo "model: $$name FAILED (exit $$status), log in $$log" >&2; \
	    exit 1; \
	  fi; \
	done
