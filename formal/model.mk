# ============================================================================
# model.mk : Murphi model checks of the protocol and pipeline
# ============================================================================

MODEL_DIR     := build/models
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := harq_protocol harq_pipeline

.PHONY: model model-force model-selftest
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

# ---------------------------------------------------------------- selftest
# Each behaviour switch of the protocol model is set back to the earlier
# behaviour in a copy, which must fail with its own message. One thread
# keeps the trace short.
MODEL_SWITCHES := cancel_retx hold_aborted release_clears_queue

model_failure_cancel_retx          := second beat sent with a later codeword
model_failure_hold_aborted         := ACK taken for another codeword
model_failure_release_clears_queue := released receive process keeps no queued replay

model-selftest: $(MODEL_SWITCHES:%=model-selftest-%)

model-selftest-%: formal/harq_protocol.m
	@mkdir -p $(MODEL_DIR)
	@switch=$$(echo $* | tr a-z A-Z); \
	sed "s/^\(  $$switch *: *\)true;/\1false;/" $< > $(MODEL_DIR)/harq_protocol_$*.m; \
	changed=$$(diff $< $(MODEL_DIR)/harq_protocol_$*.m | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "model selftest $*: changed $$changed lines, expected 1"; exit 1; fi
	rumur --threads 1 --output $(MODEL_DIR)/harq_protocol_$*.c $(MODEL_DIR)/harq_protocol_$*.m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/harq_protocol_$*.checker $(MODEL_DIR)/harq_protocol_$*.c -lpthread
	@echo "model selftest $*"
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/harq_protocol_$*.checker > $(MODEL_DIR)/harq_protocol_$*.log 2>&1; \
	status=$$?; \
	grep -E "Assertion failed|failed$$|states, .* rules fired" $(MODEL_DIR)/harq_protocol_$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 1 ] || ! grep -q "$(model_failure_$*)" $(MODEL_DIR)/harq_protocol_$*.log; then \
	  echo "model selftest $*: no failure on \"$(model_failure_$*)\" (log $(MODEL_DIR)/harq_protocol_$*.log)"; \
	  exit 1; \
	fi
