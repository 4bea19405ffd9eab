# ----------------------------------------------------------------------------
# flow.mk    Layout flow targets for walleye_teq
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
FLOW_PYTHON    ?= python3
FLOW_WORK      ?= $(CURDIR)/build/flow
FLOW_VARIANT   ?= base
PLATFORM7_DIR  ?= $(CURDIR)/build/platform7
NUM_CORES      ?= $(or $(THREADS),8)

# The platform config overwrites DONT_USE_CELLS, so it is given on make's
# command line. DFFHQx4 has no scan twin. The SDFH scan flops and the clock
# gates stay usable so that repair can size them, because an ICGx2 driving
# its gated trunk left a 465 ps clock slew against the 320 ps limit.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         FLOW_HOME=$(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         PLATFORM_DIR=$(PLATFORM7_DIR) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/walleye_teq/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/walleye_teq/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/walleye_teq/$(FLOW_VARIANT)
CI_PLACED_ODB  = $(FLOW_RESULTS)/3_3_place_gp.odb

# ============================================================================
# Platform
# ============================================================================

.PHONY: platform
platform:
	$(FLOW_PYTHON) scripts/platform7.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM7_DIR)

# ============================================================================
# Stages
# ============================================================================

# ORFS rebuilds each stage database from the one before, so a changed input
# reruns its own stage and those after it.
.PHONY: synth floorplan place cts route final
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

final: platform
	$(ORFS) finish

# ============================================================================
# Continuous integration
# ============================================================================

# Synthesis through global placement, then the setup, constraint, macro and
# supply checks of the placed database.
.PHONY: ci-place
ci-place: platform
	$(ORFS) $(CI_PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place

.PHONY: check-floorplan
check-floorplan: platform
	$(ORFS) $(CI_PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ============================================================================
# Synthesis report
# ============================================================================

# Cells per unit from a hierarchical Yosys run of its own, and the slowest
# paths of the floorplan database at the slow corner.
.PHONY: synth-units
synth-units: platform
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/synth_units_summary.txt
	$(ORFS) run-yosys RUN_YOSYS_ARGS='-c $(CURDIR)/flow/synth_units.tcl' \
	  > $(FLOW_LOGS)/synth_units.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth_units.log; exit 1; }
	cat $(FLOW_REPORTS)/synth_units_summary.txt

.PHONY: synth-paths
synth-paths: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth_paths.tcl RUN_LOG_NAME_STEM=synth_paths

# ============================================================================
# Supply feed points for sign-off
# ============================================================================

.PHONY: feed-points
feed-points: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb OUT=signoff/feed_points.toml \
	  openroad -exit -no_init -no_splash scripts/feed_points.tcl

# ============================================================================
# Hold ECO on the routed database
# ============================================================================

# The last hold and slew misses are mended on the routed database of the
# base run, in a flow variant of its own, whose final report and GDS then
# follow the stock final stages. Sign-off, the views and the own checks read
# the base layout until the ECO routes cleanly (FINAL_RESULTS).
ECO_VARIANT    = eco
ECO_RESULTS    = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO_VARIANT)
FINAL_RESULTS  = $(FLOW_RESULTS)

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             FLOW_HOME=$(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(FLOW_WORK) \
             FLOW_VARIANT=$(ECO_VARIANT) \
             PLATFORM_DIR=$(PLATFORM7_DIR) \
             NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco
eco: final
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb  $(ECO_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc  $(ECO_RESULTS)/6_0_start.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_start.spef
	cp $(FLOW_RESULTS)/1_2_yosys.v  $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds
