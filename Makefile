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

.PHONY: cases model-check stamps-test
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check --out tests/cases

# The stage keys (scripts/stamps.py) on a toy build of two stages
stamps-test:
	$(PYTHON) scripts/test_stamps.py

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
include flow/eco1.mk
include eco/function.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.0: every stage to GDS and the ECO, the hand-off views, the
# sign-off command and the project's own checks. The checks run even when
# one before them failed, and the target fails at the end if any of them
# did. make signoff is release 1.1 (flow/eco1.mk), which builds this
# layout first.
SIGNOFF_OUT  := build/signoff/full

.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) eco
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) -D variant=$(ECO_VARIANT) --out $(SIGNOFF_OUT) || status=1; \
	for check in check-stack check-layout check-ir check-clock-slew scan-shift scan-shift-icarus four-state; do \
	  $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI places in a flow variant of its own, so the base stages of a working
# tree are never taken over by its quicker placement. The repair inside
# timing-driven placement took 16 of the 18 minutes of global placement and
# its buffers are not checked here. Its net reweighting is set below the 10%
# overflow at which placement stops, so it never runs, while the buffer
# removal ahead of it still does. The stage reports are skipped because
# their timing summaries took another 3.5 minutes and no CI check reads them.
#
# Without the repair, cells near the keep-out settle differently. On one
# netlist two of them lay up to 0.3 um over its edge, which the floorplan
# check reports, while the base placement left none there. Such a finding
# is confirmed with make check-floorplan, which judges the base placement,
# before it is treated as a fault of the floorplan.
CI_VARIANT        := ci
CI_ODB            := $(FLOW_WORK)/results/asap7/walleye_teq/$(CI_VARIANT)/3_3_place_gp.odb
CI_LOGS           := build/ci
CI_FLOW_THREADS   := 2
CI_CHECK_THREADS  := $(shell echo $$(( $(THREADS) > $(CI_FLOW_THREADS) + 1 ? $(THREADS) - $(CI_FLOW_THREADS) : 1 )))
CI_EARLY_THREADS  := $(shell echo $$(( $(THREADS) > 2 ? $(THREADS) - 1 : 1 )))
CI_FLOW            = FLOW_VARIANT=$(CI_VARIANT) THREADS=$(CI_FLOW_THREADS) SKIP_REPORT_METRICS=1 \
                     GLOBAL_PLACEMENT_ARGS='-timing_driven_net_reweight_overflow 5'

# The flow up to global placement is mostly single-threaded, so the model
# tests and function checks run beside it on the other threads. Release
# 1.0's RTL and testbench are frozen, and the patched copy of release 1.1
# holds all of both, so coverage and mutants run on the patched copy only,
# and release 1.0's bench runs unchanged on its own RTL. The early
# run waits for them, to keep within THREADS, and then runs beside the own
# checks of the placed database. The single-threaded crossing proof takes the
# flow's threads once placement is done. Each of the eleven steps writes its
# result to build/ci/results, and the recipe closes on one count line of
# passed and failed steps, so that a step that did not report counts as
# failed.
.PHONY: ci ci-odb
ci:
	@mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory eco1-src
	@results=$(CI_LOGS)/results; rm -f $$results; touch $$results; \
	step() { name=$$1; shift; \
	  if "$$@"; then echo "pass $$name" >> $$results; else echo "fail $$name" >> $$results; return 1; fi; }; \
	{ step model-check $(MAKE) --no-print-directory model-check || true; \
	  step stamps-test $(MAKE) --no-print-directory stamps-test || true; \
	  step bench signoff run $(SIGNOFF_CFG) -j $(CI_CHECK_THREADS) --only lock,design,bench \
	    --out build/signoff/ci || true; \
	  step eco1-proof $(MAKE) --no-print-directory eco1-proof || true; \
	  step eco1-units $(MAKE) --no-print-directory eco1-units || true; \
	  step eco1-bench signoff run $(ECO1_CFG) -j $(CI_CHECK_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_eco1 || true; } > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	echo "make ci: model tests and function checks running, log in $(CI_LOGS)/function.log"; \
	placed=yes; \
	step flow $(MAKE) ci-odb $(CI_FLOW) || placed=no; \
	{ step eco1-handshake $(MAKE) --no-print-directory eco1-handshake || true; } > $(CI_LOGS)/handshake.log 2>&1 & handshake=$$!; \
	wait $$function || true; \
	cat $(CI_LOGS)/function.log; \
	if [ $$placed = yes ]; then \
	  { step early signoff run $(SIGNOFF_CFG) -j $(CI_EARLY_THREADS) --early $(CI_ODB) \
	    --out build/signoff/early || true; } > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	  step ci-place $(MAKE) ci-place $(CI_FLOW) || true; \
	  step check-floorplan $(MAKE) check-floorplan $(CI_FLOW) || true; \
	  wait $$early || true; \
	  cat $(CI_LOGS)/early.log; \
	else \
	  for name in early ci-place check-floorplan; do echo "fail $$name (not run: no placed database)" >> $$results; done; \
	fi; \
	wait $$handshake || true; \
	tail -12 $(CI_LOGS)/handshake.log; \
	passed=$$(grep -c '^pass' $$results || true); \
	failed=$$(grep -c '^fail' $$results || true); \
	if [ $$((passed + failed)) -ne 11 ]; then echo "make ci: $$((passed + failed)) of 11 steps reported"; failed=$$((11 - passed)); fi; \
	if [ $$failed -ne 0 ]; then echo "make ci: FAIL ($$(grep '^fail' $$results | cut -d' ' -f2 | paste -sd' ' || true))"; \
	else echo "make ci: PASS"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-odb: platform
	$(ORFS) $(CI_PLACED_ODB)

.PHONY: help
help:
	@echo "make ci          model, bench, flow to global placement, floorplan check, early sign-off"
	@echo "make bench       sign-off's lock, design and bench checks"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make signoff     release 1.1: release 1.0's layout, the ECO, its views, sign-off and own checks"
	@echo "make signoff-1.0 release 1.0: every level to GDS, its views, sign-off and own checks"
