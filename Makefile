# ----------------------------------------------------------------------------
# Makefile    Walleye-TEQ build, test and sign-off
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
SIGNOFF_CFG  := signoff/walleye_teq.toml
THREADS      ?= 8

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

.PHONY: cases model-check
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check --out tests/cases

# ----------------------------------------------------------------------------
# Function: testbench, coverage, mutants
# ----------------------------------------------------------------------------

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk

include flow/checks.mk
include flow/gatesim.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage to GDS, the hand-off views, the sign-off command and the
# project's own checks. The checks run even when one before them failed, and
# the target fails at the end if any of them did.
SIGNOFF_OUT  := build/signoff/full

.PHONY: signoff
signoff:
	$(MAKE) final
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) || status=1; \
	for check in check-stack check-layout check-ir scan-shift four-state; do \
	  $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: model-check
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-place
	$(MAKE) check-floorplan
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --early $(CI_PLACED_ODB) --out build/signoff/early

.PHONY: help
help:
	@echo "make ci          model, bench, flow to global placement, floorplan check, early sign-off"
	@echo "make bench       sign-off's lock, design and bench checks"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make signoff     every level to GDS, then the sign-off command and the project's own checks"
