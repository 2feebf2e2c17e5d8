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
