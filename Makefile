# ============================================================================
# Makefile : harq_engine build, test and sign-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := all
BUILD         := build
CONFIG        := signoff/harq_engine.toml

export TMPDIR := /tmp

# ---------------------------------------------------------------- fragments
include flow/longlife/longlife.mk
include flow/flow.mk
include scripts/checks.mk
-include formal/model.mk
include formal/equiv.mk

# ---------------------------------------------------------------- top targets
.PHONY: all test ci bench signoff

# The whole flow: GDS, final netlist and SPEF, and the LEF, Liberty and SDC views
all: final views

bench:
	signoff run $(CONFIG) --only lock,design,bench

# CI: sources, bench, coverage and mutants, then the flow through global placement
# with the early sign-off run and the floorplan check
test ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory ci-flow

# The whole flow from the sources to GDS and the hand-off views, then the
# sign-off run on every check in both modes, then the project's own
# checks on the final layout. The checks run even when the sign-off run
# fails, and the target fails if either does. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- timing report
# Timing of the final layout on its extracted parasitics with the long-life
# derates, one openroad session for each mode and corner: setup at SS, hold
# at FF, both at TT. It reads the final files as they stand.
TIMING_REPORT_DIR = $(FLOW_DIR)/reports

.PHONY: timing-report
timing-report: $(LONGLIFE_SDC) $(LONGLIFE_ICG)
	@for file in $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef; do \
	  [ -r $$file ] || { echo "timing-report: cannot read $$file"; exit 1; }; \
	done
	@mkdir -p $(TIMING_REPORT_DIR)
	@rm -f $(TIMING_REPORT_DIR)/timing_*.txt
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    name=timing_$${mode}_$${corner}; \
	    echo "openroad flow/timing_report.tcl ($$mode $$corner) > $(TIMING_REPORT_DIR)/$$name.txt"; \
	    ODB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner \
	      REPORT=$(TIMING_REPORT_DIR)/$$name.txt FLOW_SDC=$(FLOW_SDC) LONGLIFE_SDC=$(LONGLIFE_SDC) \
	      ICG_LIBERTY_DIR=$(dir $(LONGLIFE_ICG)) \
	      $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/timing_report.tcl \
	      > $(TIMING_REPORT_DIR)/$$name.log 2>&1 \
	      || { tail -n 20 $(TIMING_REPORT_DIR)/$$name.log; exit 1; }; \
	  done; \
	done
	@for report in $(TIMING_REPORT_DIR)/timing_{func,shift}_{SS,TT,FF}.txt; do \
	  sed -n '1,/^$$/p' $$report; \
	done | tee $(TIMING_REPORT_DIR)/timing_summary.txt
