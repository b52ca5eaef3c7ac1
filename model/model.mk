# Murphi models

BUILD ?= build
MODEL_SOURCE ?= model
MODEL_BUILD ?= $(BUILD)/model
MODEL_NAMES = npe_protocol npe_pipeline
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)
	@echo "model: all models pass"

# Generate each checker with its thread count fixed
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# Compile it
$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run it. An error, a deadlock, a liveness failure, a cover that is never hit,
# a crash or a run past the time limit all fail, and so does a log without the
# checker's closing verdict.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@echo "model: checking $* with $(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	grep -E "cover .* hit|cover .* not hit" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED: no verdict within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for\|violated" $(MODEL_BUILD)/$*.log | head -8; \
	  echo "model: $* FAILED (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@echo "model: $* passes"
	@touch $@
