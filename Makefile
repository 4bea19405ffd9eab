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
# flow's threads once placement is done.
#
# Each step writes its own log in build/ci and its result to build/ci/results.
# The output holds only the progress, the summary lines of each step, the
# tail of a failed step's log and a closing count line of passed and failed
# steps, in which a step that did not report counts as failed.
CI_STEPS := model-check stamps-test bench eco1-proof eco1-units eco1-bench \
            flow eco1-handshake early ci-place check-floorplan

.PHONY: ci ci-odb
ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco1-src > $(CI_LOGS)/eco1-src.log 2>&1 \
	  || { tail -30 $(CI_LOGS)/eco1-src.log; echo "make ci: eco1-src failed, no step run"; exit 1; }
	@results=$(CI_LOGS)/results; rm -f $$results; touch $$results; \
	step() { name=$$1; shift; \
	  if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  echo "$$result $$name" >> $$results; \
	  echo "make ci: $$name $${result}ed, log in $(CI_LOGS)/$$name.log"; }; \
	{ step model-check $(MAKE) --no-print-directory model-check; \
	  step stamps-test $(MAKE) --no-print-directory stamps-test; \
	  step bench signoff run $(SIGNOFF_CFG) -j $(CI_CHECK_THREADS) --only lock,design,bench \
	    --out build/signoff/ci; \
	  step eco1-proof $(MAKE) --no-print-directory eco1-proof; \
	  step eco1-units $(MAKE) --no-print-directory eco1-units; \
	  step eco1-bench signoff run $(ECO1_CFG) -j $(CI_CHECK_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_eco1; } & function=$$!; \
	echo "make ci: model tests and function checks running beside the flow"; \
	step flow $(MAKE) ci-odb $(CI_FLOW); \
	{ step eco1-handshake $(MAKE) --no-print-directory eco1-handshake; } & handshake=$$!; \
	wait $$function || true; \
	if grep -qx 'pass flow' $$results; then \
	  { step early signoff run $(SIGNOFF_CFG) -j $(CI_EARLY_THREADS) --early $(CI_ODB) \
	    --out build/signoff/early; } & early=$$!; \
	  step ci-place $(MAKE) ci-place $(CI_FLOW); \
	  step check-floorplan $(MAKE) check-floorplan $(CI_FLOW); \
	  wait $$early || true; \
	else \
	  for name in early ci-place check-floorplan; do \
	    echo "fail $$name" >> $$results; \
	    echo "not run: no placed database" > $(CI_LOGS)/$$name.log; \
	  done; \
	fi; \
	wait $$handshake || true; \
	echo; \
	echo "make ci: results"; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	  if grep -qx "pass $$name" $$results; then result=pass; passed=$$((passed + 1)); \
	  else result=fail; failed=$$((failed + 1)); fi; \
	  echo "$$result  $$name"; \
	  grep -E '^(PASS|FAIL|N/A) +[a-z]+ |^[0-9]+ of [0-9]+ tests|^CI PLACE|^[a-z0-9_-]+: (PASS|FAIL)' \
	    $(CI_LOGS)/$$name.log 2>/dev/null | sed 's/^/    /' || true; \
	  if [ $$result = fail ]; then tail -25 $(CI_LOGS)/$$name.log 2>/dev/null | sed 's/^/    | /' || true; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make ci: FAIL"; else echo "make ci: PASS"; fi; \
	echo "$$passed passed, $$failed failed"; \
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
