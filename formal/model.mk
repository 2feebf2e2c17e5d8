# ============================================================================
# model.mk : Murphi model checks of the protocol and pipeline
# ============================================================================

MODEL_DIR     := build/models
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := harq_protocol harq_pipeline

.PHONY: model model-force
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.checker)

model: $(MODELS:%=model-%)

model-force:

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on an error, a deadlock, a failed liveness
# property or a cover that was never hit. Its summary line is checked too.
model-%: $(MODEL_DIR)/%.checker model-force
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "  exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -v "^[[:space:]]*thread" $(MODEL_DIR)/$*.log | tail -n 40; \
	  echo "model $* FAILED (log $(MODEL_DIR)/$*.log)"; \
	  exit 1; \
	fi
