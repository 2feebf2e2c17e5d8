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

all: place

bench:
	signoff run $(CONFIG) --only lock,design,bench

# CI: sources, bench, coverage and mutants, then the flow through global placement
# with the early sign-off run and the floorplan check
test ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory ci-flow

signoff: place
	signoff run $(CONFIG)
