# ----------------------------------------------------------------------------
# config.mk    ORFS design configuration for walleye_teq
# ----------------------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ============================================================================
# Design and platform
# ============================================================================

export DESIGN_NAME       = walleye_teq
export PLATFORM          = asap7
export PLATFORM_DIR     ?= $(PROJECT_DIR)/build/platform7

export VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE          = $(FLOW_DIR)/constraints/walleye_teq.sdc
export WALLEYE_SDC       = $(SDC_FILE)

# Macros are black boxes from their LEF and Liberty. The SRAM views are
# typical only, so the same Liberty serves both corners.
MACRO_NAMES              = fakeram_256x128 fakeram7_64x28
export ADDITIONAL_LEFS   = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS   = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY   = fakeram.*

export NUM_CORES        ?= 8
export OR_SEED          ?= 1733

# ============================================================================
# Corners and cells
# ============================================================================

export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first Vt gives the flops, ties, fill and clock buffers.
export ASAP7_USE_VT      = LVT SLVT

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
# ABC_AREA selects the script that maps with timing, buffering and upsizing.
export ABC_AREA           = 1
# The SDC computes its periods by mode, so ABC gets its target here. It is
# set below 943 ps to leave room for wires, scan muxes and clock skew.
export ABC_CLOCK_PERIOD_IN_PS = 850
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl

# ============================================================================
# Floorplan
# ============================================================================

include $(FLOW_DIR)/floorplan.mk

# The floorplan script places macros, pins and the keep-out once the die and
# tracks exist. Pins placed there also stop the stock pin placer.
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          ?= 0.60
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/dp_pre.tcl
export SCAN_CHAINS             = 8

# ============================================================================
# Clock tree and repair
# ============================================================================

export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaf clusters small enough that no leaf wire sets the edge rate: the
# SDC's 70 ps clock-path limit at SS holds the typical corner under 60 ps.
export CTS_CLUSTER_SIZE        = 12
export CTS_CLUSTER_DIAMETER    = 25
export CTS_BUF_DISTANCE        = 50
export SETUP_SLACK_MARGIN      = 5
export HOLD_SLACK_MARGIN       = 15

# ============================================================================
# Routing and finish
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_FINAL_REPORT_TCL        = $(FLOW_DIR)/final_report.tcl

# Metal fill needs FILL_CONFIG rules, which the ASAP7 kit does not ship and
# its DRC deck does not ask for. Filler and decap cells are still placed.
export USE_FILL                     = 0

# ============================================================================
# Stage inputs
# ============================================================================

# ORFS rebuilds a stage from dates of its own inputs only. These hooks are
# added so that a changed script reruns its stage and everything after it.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)

$(STAGE_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.mk $(POST_FLOORPLAN_TCL) \
    $(wildcard $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/keepout.tcl)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/clock_repair.tcl \
    $(FLOW_DIR)/clock_ports.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)/6_report.log: $(POST_FINAL_REPORT_TCL)
