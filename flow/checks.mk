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
LAYOUT_SPEF ?= $(FINAL_RESULTS)/6_final.spef
CLOCK_SLEW_CHECK = status=0; for corner in SS TT FF; do \
                     ODB=$(abspath $(LAYOUT_ODB)) SPEF=$(abspath $(LAYOUT_SPEF)) CORNER=$$corner \
                     SDC=$(CURDIR)/flow/constraints/walleye_teq.sdc LIB_DIR=$(PLATFORM7_DIR)/lib/NLDM \
                     MACRO_LIBS="$(PLATFORM7_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM7_DIR)/lib/NLDM/fakeram7_64x28.lib" \
                     openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_clock_slew.tcl \
                     | grep -E '^(clock slew|check_clock_slew)' || status=1; \
                   done; exit $$status

.PHONY: check-stack check-layout check-ir check-clock-slew check-own

check-stack:
	$(STACK_CHECK)

check-layout: platform
	$(LAYOUT_CHECK)

check-ir:
	$(IR_CHECK)

check-clock-slew: platform
	@$(CLOCK_SLEW_CHECK)

# Every check runs even when one before it fails, so that one pass gives
# all the figures.
check-own:
	@failed=""; \
	$(STACK_CHECK)  || failed="$$failed check-stack"; \
	$(LAYOUT_CHECK) || failed="$$failed check-layout"; \
	$(IR_CHECK)     || failed="$$failed check-ir"; \
	( $(CLOCK_SLEW_CHECK) ) || failed="$$failed check-clock-slew"; \
	if [ -n "$$failed" ]; then echo "check-own: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-own: PASS"
