# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   := messages pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_LDLIBS  := -lpthread

RUMUR_FLAGS   := --threads $(MODEL_THREADS)

# The message model has no idle rule, so a state without an enabled rule is a
# deadlock.  The pipeline model clocks every cycle, so a deadlock is a state
# that no input can change.
DEADLOCK_messages := stuck
DEADLOCK_pipeline := stuttering

.PHONY: model model-tools

model: model-tools $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

# The model checker is a Debian package that CI does not need.
model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LDLIBS)

# The verifier exits non-zero on an error or a missed cover point, and timeout
# exits 124 when a run is cut off.  A run that stops without its summary line
# is a failure as well.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log
	@echo "model $*: pass" > $@
	@echo "model $*: pass"

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
