RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_DIR ?= model
MODEL_WORK ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := ring pipeline

.PHONY: model model-tool $(addprefix model-,$(MODELS))
.SECONDARY: $(MODELS:%=$(MODEL_WORK)/%.c)

model: model-tool $(addprefix model-,$(MODELS))

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }

$(MODEL_WORK)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_WORK)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_WORK)/%.verifier: $(MODEL_WORK)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a failed check, a deadlock or an unhit cover
$(addprefix model-,$(MODELS)): model-%: $(MODEL_WORK)/%.verifier
	@log=$(MODEL_WORK)/$*.log; \
	timeout $(MODEL_TIMEOUT) $< > $$log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: timed out after $(MODEL_TIMEOUT) s, see $$log" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  grep -A3 -m1 'error trace for the error' $$log >&2; \
	  echo "model $*: failed with status $$status, see $$log" >&2; exit 1; \
	fi; \
	echo "model $*: $$(grep -E '[0-9]+ states,' $$log | sed 's/^[[:space:]]*//')"
