# -----------------------------------------------------------------------------
# model.mk
# Model checking of the refill protocol
# -----------------------------------------------------------------------------

MODEL_DIR     ?= $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := refill_messages refill_pipeline

RUMUR_FLAGS  := --threads $(MODEL_THREADS) --colour off --counterexample-trace diff
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model model-tools $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name))

model: $(addprefix model-,$(MODEL_NAMES))

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# Checker source and binary
$(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on an error or an unreached cover, and a run
# past the time limit fails as well
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$*.log | tail -n 8; \
	if [ $$status -eq 124 ]; then echo "$*: past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: checker exit $$status, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: error reported"; exit 1; }
