# ----------------------------------------------------------------------------
# checks.mk    Own layout checks beside sign-off
# ----------------------------------------------------------------------------

LAYOUT_ODB      ?= $(FINAL_RESULTS)/6_final.odb
LAYOUT_GDS      ?= $(FINAL_RESULTS)/6_final.gds
SIGNOFF_REPORT  ?= build/signoff/full/report.json

# The stack check needs the klayout module, which the ORFS interpreter has.
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),$(firstword $(wildcard /opt/*/bin/python3)),python3)

STACK_CHECK  = $(KLAYOUT_PYTHON) scripts/check_stack.py --kit $(FLOW_HOME)/platforms/asap7 $(LAYOUT_GDS)
LAYOUT_CHECK = $(ORFS) run LAYOUT_ODB=$(abspath $(LAYOUT_ODB)) \
                 RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout
IR_CHECK     = $(PYTHON) scripts/check_ir.py $(SIGNOFF_REPORT)

.PHONY: check-stack check-layout check-ir check-own

check-stack:
	$(STACK_CHECK)

check-layout: platform
	$(LAYOUT_CHECK)

check-ir:
	$(IR_CHECK)

# Every check runs even when one before it fails, so that one pass gives
# all the figures.
check-own:
	@failed=""; \
	$(STACK_CHECK)  || failed="$$failed check-stack"; \
	$(LAYOUT_CHECK) || failed="$$failed check-layout"; \
	$(IR_CHECK)     || failed="$$failed check-ir"; \
	if [ -n "$$failed" ]; then echo "check-own: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-own: PASS"
