# ----------------------------------------------------------------------------
# eco1.mk    Release 1.1 functional ECO on the release 1.0 layout
# ----------------------------------------------------------------------------

ECO1_SRC      := build/eco1/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_SYNTH_VARIANT  := eco1_synth
ECO1_SYNTH_RESULTS   = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO1_SYNTH_VARIANT)
ECO1_VARIANT        := eco1
ECO1_RESULTS         = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO1_VARIANT)
ECO1_TIMING_VARIANT := eco1_timing
ECO1_TIMING_RESULTS  = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO1_TIMING_VARIANT)
ECO1_TIMING2_VARIANT := eco1_timing2
ECO1_TIMING2_RESULTS  = $(FLOW_WORK)/results/asap7/walleye_teq/$(ECO1_TIMING2_VARIANT)
ECO1_CFG      := signoff/walleye_teq_eco1.toml

# ============================================================================
# Patched copy of the RTL and testbench
# ============================================================================

# The released sources stay as they are. The copy is made again whenever a
# patch or a released source changes, and a patch that does not apply
# exactly stops the build.
ECO1_COPIED   := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/gate/*.sv)

$(ECO1_SRC)/patched.done: $(ECO1_PATCHES) $(ECO1_COPIED)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched.done

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The release's synthesis script and settings, on the patched RTL
.PHONY: eco1-synth
eco1-synth: eco1-src platform
	$(call ORFS_VARIANT,$(ECO1_SYNTH_VARIANT)) VERILOG_FILES="$(CURDIR)/$(ECO1_SRC)/rtl/*.sv" synth

# ============================================================================
# ECO passes
# ============================================================================

# The first pass copies the changed and new cones into release 1.0's final
# database (flow/eco1.tcl) and routes them, and the next repairs slew,
# setup and hold of the ECO's cells on the extraction of the first
# (flow/eco1_timing.tcl). The timing pass runs twice, as release 1.0's does,
# because it judges its own new nets unrouted. All are passes of
# flow/flow.mk's kind, with the same route retries.
ECO1_SCRIPTS = $(addprefix $(CURDIR)/,flow/eco1.mk flow/eco1.tcl flow/eco1_timing.tcl scripts/eco_cones.py) $(ECO_SCRIPTS)

# The patch adds registers only in these units, and changes the logic of
# only these registers of release 1.0: the read data of the register port,
# the two handshakes of the crossings, and the acquisition lookup of the
# detector
ECO1_SCOPE    := u_sbuf.* u_ctrl.* u_regs.*
ECO1_CHANGED  := u_regs.reg_rdata[*] \
                 u_regs.cfg_req u_regs.resend u_regs.cfg_bus[*] u_regs.snap_req u_regs.snap_wait \
                 u_regs.status_frames_in[*] u_regs.status_frames_out[*] u_regs.status_sof_errors[*] \
                 u_regs.status_cfg_ready \
                 u_ctrl.cfg_ack u_ctrl.cfg_seen u_ctrl.cfg_ready u_ctrl.cfg_shadow[*] u_ctrl.snap_ack \
                 u_ctrl.snap_bus[*] \
                 u_det.lookup_valid[2] u_det.lookup_slot[2][*]

$(ECO1_RESULTS)/eco_pass.done: export ECO1_SCOPE         := $(ECO1_SCOPE)
$(ECO1_RESULTS)/eco_pass.done: export ECO1_CHANGED       := $(ECO1_CHANGED)
$(ECO1_RESULTS)/eco_pass.done: export ECO1_CONES          = $(CURDIR)/scripts/eco_cones.py
$(ECO1_RESULTS)/eco_pass.done: export ECO1_SYNTH          = $(ECO1_SYNTH_RESULTS)/1_2_yosys.v
$(ECO1_RESULTS)/eco_pass.done: export ECO1_RELEASE_SYNTH  = $(FINAL_RESULTS)/1_2_yosys.v
$(ECO1_RESULTS)/eco_pass.done: export ECO1_RELEASE_CHAINS = $(FLOW_RESULTS)/scan_chains.tsv
$(ECO1_RESULTS)/eco_pass.done: $(ECO_RESULTS)/eco_pass.done $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_SCRIPTS)
	$(call eco_pass,$(ECO_RESULTS),$(ECO1_VARIANT),$(ECO1_RESULTS),eco1.tcl,$(ECO_EXTRACT_ONLY))
	touch $@

$(ECO1_TIMING_RESULTS)/eco_pass.done: export ECO1_CELLS = $(ECO1_RESULTS)/eco1_cells.txt
$(ECO1_TIMING_RESULTS)/eco_pass.done: $(ECO1_RESULTS)/eco_pass.done $(ECO1_SCRIPTS)
	$(call eco_pass,$(ECO1_RESULTS),$(ECO1_TIMING_VARIANT),$(ECO1_TIMING_RESULTS),eco1_timing.tcl,$(ECO_EXTRACT_ONLY))
	cp $(ECO1_RESULTS)/scan_chains.tsv $(ECO1_TIMING_RESULTS)/scan_chains.tsv
	touch $@

$(ECO1_TIMING2_RESULTS)/eco_pass.done: export ECO1_CELLS = $(ECO1_TIMING_RESULTS)/eco1_cells.txt
$(ECO1_TIMING2_RESULTS)/eco_pass.done: $(ECO1_TIMING_RESULTS)/eco_pass.done $(ECO1_SCRIPTS)
	$(call eco_pass,$(ECO1_TIMING_RESULTS),$(ECO1_TIMING2_VARIANT),$(ECO1_TIMING2_RESULTS),eco1_timing.tcl)
	cp $(ECO1_TIMING_RESULTS)/scan_chains.tsv $(ECO1_TIMING2_RESULTS)/scan_chains.tsv
	$(call ORFS_VARIANT,$(ECO1_TIMING2_VARIANT)) do-gds
	touch $@

.PHONY: eco1 eco1-frozen
eco1: eco eco1-synth
	$(call eco_target,$(ECO1_RESULTS)/eco_pass.done)
	$(call eco_target,$(ECO1_TIMING_RESULTS)/eco_pass.done)
	$(call eco_target,$(ECO1_TIMING2_RESULTS)/eco_pass.done)
	$(MAKE) --no-print-directory eco1-frozen

# The [frozen] table of the ECO's sign-off: its new registers, which are new
# sinks of the clock tree, and the dead cells that its first pass removed,
# from that pass's reports. A run that adds or removes other cells changes
# the committed file, which shows in git.
ECO1_REPORTS   = $(FLOW_WORK)/reports/asap7/walleye_teq/$(ECO1_VARIANT)
ECO1_FROZEN   := signoff/walleye_teq_eco1_frozen.toml

eco1-frozen:
	$(PYTHON) scripts/eco_frozen.py --cones $(ECO1_REPORTS)/eco1_cones.rpt --removed $(ECO1_REPORTS)/eco1_removed.rpt \
	  --start build/flow/results/asap7/walleye_teq/$(ECO_VARIANT)/6_final.odb \
	  --source "the ECO's first pass ($(ECO1_VARIANT))" --out $(ECO1_FROZEN)

# ============================================================================
# Views and sign-off of release 1.1
# ============================================================================

# The hand-off views of the ECO's layout, kept in views/release1.1 for the
# DSP and compared with those just built ([[rebuilt]] of the ECO's sign-off)
ECO1_VIEWS     = FINAL_RESULTS=$(ECO1_TIMING2_RESULTS) VIEWS_DIR=$(CURDIR)/build/eco1/views \
                 VIEWS_COMMITTED=$(CURDIR)/views/release1.1
ECO1_SIGNOFF  := build/signoff/eco1
ECO1_CHECKS    = FINAL_RESULTS=$(ECO1_TIMING2_RESULTS) GATESIM_RESULTS=$(ECO1_TIMING2_RESULTS) \
                 GATESIM_SYNTH=$(ECO1_SYNTH_RESULTS)/1_2_yosys.v GATESIM_DIR=$(CURDIR)/build/eco1/gatesim \
                 SIGNOFF_REPORT=$(ECO1_SIGNOFF)/report.json

.PHONY: eco1-views signoff
eco1-views: eco1
	$(MAKE) views $(ECO1_VIEWS)

# Release 1.0's database when it is missing, the ECO, its views, the ECO's
# sign-off and the own checks on the ECO's layout. The checks that do not
# read the sign-off report run beside it, the gate-level runs on two of the
# threads, to keep the whole run inside one working day.
ECO1_SIDE_CHECKS := check-stack check-layout check-clock-slew scan-shift scan-shift-icarus four-state
ECO1_SIGNOFF_JOBS = $(shell echo $$(( $(THREADS) > 4 ? $(THREADS) - 2 : 2 )))

# SIGNOFF_FLAGS=--release applies the release bars in the same run
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) eco1-views
	status=0; \
	signoff run $(ECO1_CFG) -j $(ECO1_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF) > build/eco1/signoff.log 2>&1 & run=$$!; \
	for check in $(ECO1_SIDE_CHECKS); do \
	  $(MAKE) $$check $(ECO1_CHECKS) GATESIM_THREADS=2 || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	wait $$run || status=1; \
	cat build/eco1/signoff.log; \
	$(MAKE) check-ir $(ECO1_CHECKS) || { echo "make signoff: check-ir failed"; status=1; }; \
	exit $$status
