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

# Content keys of the stages (flow/stages.toml). restore runs with the
# platform, ahead of every stage, and record after each stage, so that a
# kept build/ in a fresh checkout resumes at the first stage whose inputs
# changed in content.
STAMPS = $(FLOW_PYTHON) $(CURDIR)/scripts/stamps.py --table $(CURDIR)/flow/stages.toml --root $(CURDIR) \
           --value work=$(FLOW_WORK) --value variant=$(FLOW_VARIANT) \
           --value flow_home=$(FLOW_HOME) --value platform=$(PLATFORM7_DIR) \
           --setting threads=$(NUM_CORES) --setting 'dont_use=$(FLOW_DONT_USE)' \
           --setting variant=$(FLOW_VARIANT)

# ============================================================================
# Platform
# ============================================================================

.PHONY: platform stamps-status
platform:
	$(FLOW_PYTHON) scripts/platform7.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM7_DIR)
	$(STAMPS) restore

stamps-status: platform
	$(STAMPS) status

# ============================================================================
# Stages
# ============================================================================

# ORFS rebuilds each stage database from the one before, so a changed input
# reruns its own stage and those after it. Each stage before the one asked
# for runs as an ORFS target of its own, and the keys are recorded after
# each, also when it fails.
FLOW_STAGES = synth floorplan place cts grt route finish
flow_upto   = for stage in $(wordlist 1,$(1),$(FLOW_STAGES)); do \
                $(ORFS) $$stage || { $(STAMPS) record; exit 1; }; \
                $(STAMPS) record; \
              done

.PHONY: synth floorplan place cts route final
synth: platform
	$(call flow_upto,1)

floorplan: platform
	$(call flow_upto,2)

place: platform
	$(call flow_upto,3)

cts: platform
	$(call flow_upto,4)

route: platform
	$(call flow_upto,6)

final: platform
	$(call flow_upto,7)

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
# ECO on the routed database
# ============================================================================

# The last misses are mended on the routed database of the base run in four
# passes, each a flow variant of its own: clock nets first (slew, late port
# registers), then slew, setup and hold on the extraction of the clock
# passes. Each pass is routed by eco_route.tcl, which is started again with
# more nets to route when the router stops on a pin access (up to four
# times), and its final report extracts the layout for the next. Sign-off,
# the views and the own checks read the ECO's layout (FINAL_RESULTS).
ECO_CLOCK_VARIANT = eco_clock
ECO_CLOCK_RESULTS = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO_CLOCK_VARIANT)
ECO_CLOCK2_RESULTS = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO_CLOCK_VARIANT)2
ECO_HOLD_RESULTS  = $(FLOW_WORK)/results/asap7/walleye_teq/eco
ECO_VARIANT       = eco2
ECO_RESULTS       = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO_VARIANT)
FINAL_RESULTS     = $(ECO_RESULTS)

ORFS_VARIANT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 FLOW_HOME=$(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(FLOW_WORK) \
                 FLOW_VARIANT=$(1) \
                 PLATFORM_DIR=$(PLATFORM7_DIR) \
                 NUM_CORES=$(NUM_CORES) \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The passes before the last write only what the next one reads: the
# database, the netlist and the extraction. Their stage report leaves out
# the metrics, the grid analysis and the corner tables (1.8 instead of
# 9.8 minutes on run 7's first clock pass, with the same SPEF byte for
# byte but its date line, and the same database and netlist).
ECO_EXTRACT_ONLY = SKIP_REPORT_METRICS=1 PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= POST_FINAL_REPORT_TCL=

# $(1) source results, $(2) variant, $(3) its results, $(4) pass script,
# $(5) settings of its stage report
define eco_pass
	rm -rf $(3) $(FLOW_WORK)/logs/asap7/walleye_teq/$(2) $(FLOW_WORK)/reports/asap7/walleye_teq/$(2)
	mkdir -p $(3)
	cp $(1)/6_final.odb  $(3)/6_0_start.odb
	cp $(1)/6_final.sdc  $(3)/6_0_start.sdc
	cp $(1)/6_final.spef $(3)/6_0_start.spef
	cp $(1)/1_2_yosys.v  $(3)/1_2_yosys.v
	$(call ORFS_VARIANT,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/$(4) RUN_LOG_NAME_STEM=6_0_eco
	for attempt in 1 2 3 4; do \
	  test -f $(3)/6_1_fill.odb && break; \
	  test -f $(3)/6_0_placed.odb || exit 1; \
	  test ! -f $(3)/6_0_route.log || grep -q 'DRT-1231' $(3)/6_0_route.log || exit 1; \
	  $(call ORFS_VARIANT,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_route_$$attempt || true; \
	done; \
	test -f $(3)/6_1_fill.odb
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	$(call ORFS_VARIANT,$(2)) do-6_report $(5)
endef

# Each pass is a file target, eco_pass.done in its results, written when
# the pass has finished, and the keys are recorded after it (also when it
# fails). A pass runs again when its source or a script of the ECO is newer.
# The first pass follows the flow's database, not its GDS, because ORFS
# merges the GDS again whenever the finish stage is asked for.
ECO_SCRIPTS = $(addprefix $(CURDIR)/flow/,flow.mk eco_clock.tcl eco_hold.tcl eco_place.tcl eco_route.tcl \
                clock_repair.tcl clock_ports.tcl grt_pre.tcl final_report.tcl)
eco_target  = $(MAKE) --no-print-directory $(1) || { $(STAMPS) record; exit 1; }; $(STAMPS) record

# The clock pass runs twice, because the routes of its new nets detour too,
# and so does the timing pass, because it judges its new nets unrouted.
.PHONY: eco eco-clock eco-clock2 eco-hold
eco-clock: final
	$(call eco_target,$(ECO_CLOCK_RESULTS)/eco_pass.done)

eco-clock2: eco-clock
	$(call eco_target,$(ECO_CLOCK2_RESULTS)/eco_pass.done)

eco-hold: eco-clock2
	$(call eco_target,$(ECO_HOLD_RESULTS)/eco_pass.done)

eco: eco-hold
	$(call eco_target,$(ECO_RESULTS)/eco_pass.done)

$(ECO_CLOCK_RESULTS)/eco_pass.done: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call eco_pass,$(FLOW_RESULTS),$(ECO_CLOCK_VARIANT),$(ECO_CLOCK_RESULTS),eco_clock.tcl,$(ECO_EXTRACT_ONLY))
	touch $@

$(ECO_CLOCK2_RESULTS)/eco_pass.done: $(ECO_CLOCK_RESULTS)/eco_pass.done $(ECO_SCRIPTS)
	$(call eco_pass,$(ECO_CLOCK_RESULTS),$(ECO_CLOCK_VARIANT)2,$(ECO_CLOCK2_RESULTS),eco_clock.tcl,$(ECO_EXTRACT_ONLY))
	touch $@

$(ECO_HOLD_RESULTS)/eco_pass.done: $(ECO_CLOCK2_RESULTS)/eco_pass.done $(ECO_SCRIPTS)
	$(call eco_pass,$(ECO_CLOCK2_RESULTS),eco,$(ECO_HOLD_RESULTS),eco_hold.tcl,$(ECO_EXTRACT_ONLY))
	touch $@

$(ECO_RESULTS)/eco_pass.done: $(ECO_HOLD_RESULTS)/eco_pass.done $(ECO_SCRIPTS)
	$(call eco_pass,$(ECO_HOLD_RESULTS),$(ECO_VARIANT),$(ECO_RESULTS),eco_hold.tcl)
	$(call ORFS_VARIANT,$(ECO_VARIANT)) do-gds
	touch $@
