# ============================================================================
# equiv.mk : port equivalence of the two mutants that no test can catch
# ============================================================================

EQUIV_DIR     ?= build/equiv
EQUIV_TIMEOUT ?= 7200
EQUIV_PROOFS  := retx_state weighted_gate

# sources of each miter, and the files that its mutant changes
retx_state_rtl       := rtl/clk_gate.sv rtl/rx_ingress.sv rtl/proc_ctrl.sv
retx_state_mutated   := proc_ctrl
weighted_gate_rtl    := rtl/clk_gate.sv rtl/sram_2p.sv rtl/llr_weight.sv rtl/lane_rotator.sv rtl/rx_ingress.sv \
                        rtl/combine_lanes.sv rtl/soft_buffer.sv rtl/replay_feed.sv rtl/rx_datapath.sv rtl/proc_ctrl.sv
weighted_gate_mutated := llr_weight rx_datapath

.PHONY: equiv equiv-selftest $(EQUIV_PROOFS:%=equiv-%) $(EQUIV_PROOFS:%=equiv-%-selftest)

equiv: $(EQUIV_PROOFS:%=equiv-%)

equiv-selftest: $(EQUIV_PROOFS:%=equiv-%-selftest)

# Folder of one run with its sources and its mutant. Each mutated copy must
# differ from the RTL in exactly two lines, its module name and the change.
# $(1) proof, $(2) task, $(3) sed script
define equiv_folder
	@rm -rf $(EQUIV_DIR)/$(1)_$(2)
	@mkdir -p $(EQUIV_DIR)/$(1)_$(2)
	@cp $($(1)_rtl) formal/$(1).sby formal/$(1)_miter.sv formal/core_clock.v formal/icg_model.v formal/macro_cut.v \
	  $(EQUIV_DIR)/$(1)_$(2)/
	@for name in $($(1)_mutated); do \
	  sed -f $(3) rtl/$$name.sv > $(EQUIV_DIR)/$(1)_$(2)/$${name}_mutant.sv; \
	  changed=$$(diff rtl/$$name.sv $(EQUIV_DIR)/$(1)_$(2)/$${name}_mutant.sv | grep -c '^>'); \
	  if [ "$$changed" != 2 ]; then echo "equiv $(1): $(3) changed $$changed lines of rtl/$$name.sv, expected 2"; exit 1; fi; \
	done
endef

# sby in the run's folder, with its summary lines
# $(1) proof, $(2) task
define equiv_run
	@echo "equiv $(1) $(2)"
	@start=$$(date +%s); \
	cd $(EQUIV_DIR)/$(1)_$(2) && timeout $(EQUIV_TIMEOUT) sby -f $(1).sby $(2) > sby.log 2>&1; \
	status=$$?; \
	echo "  exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "summary: |DONE" sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
endef

$(EQUIV_PROOFS:%=equiv-%): equiv-%: formal/%.sby formal/%_miter.sv formal/%_mutant.sed
	$(call equiv_folder,$*,proof,formal/$*_mutant.sed)
	$(call equiv_run,$*,proof)
	@grep -q "DONE (PASS, rc=0)" $(EQUIV_DIR)/$*_proof/sby.log || \
	  { echo "equiv $*: not proved (log $(EQUIV_DIR)/$*_proof/sby.log)"; exit 1; }
	@echo "equiv $*: the mutant's ports equal the original's in every cycle"

# On a mutant that changes the ports, the selftest task must fail on one of
# the miter's assertions.
$(EQUIV_PROOFS:%=equiv-%-selftest): equiv-%-selftest: formal/%.sby formal/%_miter.sv formal/%_observable.sed
	$(call equiv_folder,$*,selftest,formal/$*_observable.sed)
	$(call equiv_run,$*,selftest)
	@grep -q "DONE (FAIL, rc=2)" $(EQUIV_DIR)/$*_selftest/sby.log && \
	  grep -q "failed assertion .* at $*_miter.sv:" $(EQUIV_DIR)/$*_selftest/sby.log || \
	  { echo "equiv $* selftest: the miter did not fail (log $(EQUIV_DIR)/$*_selftest/sby.log)"; exit 1; }
	@echo "equiv $* selftest: the miter failed on a mutant that changes the ports, as it must"
