# ----------------------------------------------------------------------------
# function.mk    Function checks of the release 1.1 ECO
# ----------------------------------------------------------------------------

ECO1_PROOF      := eco/proof/smp_stalls_wrap.sby
ECO1_PROOF_OUT  := build/eco1/proof
ECO1_SATURATING  = $(ECO1_PROOF_OUT)/saturating
ECO1_READ_PROOF := eco/proof/smp_stalls_read.sby
ECO1_READ_OUT    = $(ECO1_PROOF_OUT)/read

# ============================================================================
# SMP_STALLS count, wrap and reset proof
# ============================================================================

# The proof runs on z3 because the installed Yices has passed false properties
# on wide sums. A pass must come from k-induction, not from the base case alone.
#
# The same proof is then run on a copy of teq_ctrl whose counter saturates, and
# it must fail there. This stops the target if the bound properties no longer
# reach the counter.
.PHONY: eco1-proof
eco1-proof: eco1-src
	@for tool in sby yosys yosys-smtbmc z3; do \
	  command -v $$tool > /dev/null || { echo "eco1-proof: $$tool not found"; exit 1; }; \
	done
	rm -rf $(ECO1_PROOF_OUT)
	mkdir -p $(ECO1_SATURATING)

	sby -f $(ECO1_PROOF) -d $(ECO1_PROOF_OUT)/prove prove
	grep -q 'successful proof by k-induction' $(ECO1_PROOF_OUT)/prove/logfile.txt
	sby -f $(ECO1_PROOF) -d $(ECO1_PROOF_OUT)/cover cover

	sed "s/smp_stalls <= smp_stalls + 32'd1;/smp_stalls <= (\&smp_stalls) ? smp_stalls : smp_stalls + 32'd1;/" \
	  $(ECO1_SRC)/rtl/teq_ctrl.sv > $(ECO1_SATURATING)/teq_ctrl.sv
	if cmp -s $(ECO1_SRC)/rtl/teq_ctrl.sv $(ECO1_SATURATING)/teq_ctrl.sv; then \
	  echo "eco1-proof: the counter increment was not found in teq_ctrl.sv"; exit 1; \
	fi
	sed 's#^$(ECO1_SRC)/rtl/teq_ctrl.sv#$(ECO1_SATURATING)/teq_ctrl.sv#' $(ECO1_PROOF) > $(ECO1_SATURATING).sby
	if sby -f $(ECO1_SATURATING).sby -d $(ECO1_SATURATING)/prove prove > $(ECO1_SATURATING).log 2>&1; then \
	  echo "eco1-proof: the proof passed on a saturating counter"; exit 1; \
	fi
	grep -q 'DONE (FAIL, rc=2)' $(ECO1_SATURATING).log || { tail -20 $(ECO1_SATURATING).log; exit 1; }
	@grep 'failed assertion' $(ECO1_SATURATING).log | head -2
	@echo "eco1-proof: the saturating counter fails the wrap proof, as it must"

	for task in ctrl_prove regs_prove; do \
	  sby -f $(ECO1_READ_PROOF) -d $(ECO1_READ_OUT)/$$task $$task; \
	  grep -q 'successful proof by k-induction' $(ECO1_READ_OUT)/$$task/logfile.txt; \
	done
	for task in ctrl_cover regs_cover; do \
	  sby -f $(ECO1_READ_PROOF) -d $(ECO1_READ_OUT)/$$task $$task; \
	done

	$(call eco1_read_mutant,teq_regs,$(ECO1_REGS_FAULT),regs_prove)
	$(call eco1_read_mutant,teq_ctrl,$(ECO1_CTRL_FAULT),ctrl_prove)
	@echo "eco1-proof: PASS (both proofs hold, and each mutant fails its proof, as it must)"

# The snapshot and read proof on a copy of one unit with a fault in the
# upper bits of SMP_STALLS, which must fail. $(1) unit, $(2) the change as a
# sed command, $(3) task
ECO1_REGS_FAULT := s/status_smp_stalls <= snap_bus\[128:97\];/status_smp_stalls <= {16'd0, snap_bus[112:97]};/
ECO1_CTRL_FAULT := s/snap_bus <= {smp_stalls, cfg_ready,/snap_bus <= {smp_stalls | 32'h8000_0000, cfg_ready,/

define eco1_read_mutant
	mkdir -p $(ECO1_READ_OUT)/$(1)
	sed "$(2)" $(ECO1_SRC)/rtl/$(1).sv > $(ECO1_READ_OUT)/$(1)/$(1).sv
	if cmp -s $(ECO1_SRC)/rtl/$(1).sv $(ECO1_READ_OUT)/$(1)/$(1).sv; then \
	  echo "eco1-proof: the line to change was not found in $(1).sv"; exit 1; \
	fi
	sed 's#^$(ECO1_SRC)/rtl/$(1).sv#$(ECO1_READ_OUT)/$(1)/$(1).sv#' $(ECO1_READ_PROOF) > $(ECO1_READ_OUT)/$(1).sby
	if sby -f $(ECO1_READ_OUT)/$(1).sby -d $(ECO1_READ_OUT)/$(1)/prove $(3) > $(ECO1_READ_OUT)/$(1).log 2>&1; then \
	  echo "eco1-proof: the read proof passed on a faulty $(1)"; exit 1; \
	fi
	grep -q 'DONE (FAIL, rc=2)' $(ECO1_READ_OUT)/$(1).log || { tail -20 $(ECO1_READ_OUT)/$(1).log; exit 1; }
	@grep 'failed assertion' $(ECO1_READ_OUT)/$(1).log | head -2
endef

# ============================================================================
# Crossing unit runs and acquisition frames
# ============================================================================

# The crossing runs of the patched unit testbenches, on the crossing units and
# on the whole design. A zero-delay run is then repeated on three faulty
# copies of teq_regs, and each must break its handshake rule. In the first a
# register block reset alone clears both toggles. In the second a snapshot is
# copied without waiting for its acknowledge, and in the third the toggle is
# cleared after a core reset while a transfer waits. The last two show only
# when the core clock is slow enough for the copy or the clear to come first.
# A fourth copy ignores snap_valid and must copy a status without a snapshot
# in the run with core resets just after snapshot requests, where the core
# reset takes 860 ps longer than the acknowledge to reach u_regs.
#
# A copy of teq_ctrl whose snapshot bus holds while rst_n is low, as before
# the bus was written at every acknowledge, must copy a stale bus in the run
# with core resets 1 to 30 ps before the acknowledging edge, where snap_valid
# may take the fall after that edge and u_regs sees the core reset late.
#
# A last copy of teq_regs loads cfg_bus only at a launch. In the reset skew
# run, a register block reset that falls just before a launch edge then lets
# cfg_req toggle while some bus bits keep the old value, and the core must
# copy a torn configuration.
# The acquisition frames of the top-level testbench must still be what the
# model gives.
ECO1_UNITS_OUT     := build/eco1/units
ECO1_CROSSING_RTL  := teq_regs teq_ctrl teq_sync teq_reset_sync
ECO1_TOGGLE_FAULT  := s/if (!core_alive \&\& !rst_n) begin/if (!rst_n) begin/
ECO1_STATUS_FAULT  := s/assign snap_arrived = snap_wait \& ~snap_pending;/assign snap_arrived = snap_wait;/
ECO1_CLEAR_FAULT   := s/assign cfg_clear   = restart \& cfg_req \& ~cfg_pending;/assign cfg_clear   = restart \& cfg_req;/
ECO1_VALID_FAULT   := s/else if (snap_arrived \&\& snap_valid_sampled) begin/else if (snap_arrived) begin/
ECO1_BUS_FAULT     := s/snap_bus <= {smp_stalls/snap_bus <= !rst_n ? snap_bus : {smp_stalls/
ECO1_LAUNCH_FAULT  := s/    if (bus_load) begin/    if (launch) begin/
ECO1_REQUEST_RESET := +core_ps=1500 +core_reset_ps=900 +snap_req_ps=900 +snap_ack_ps=40 +bus_ps=40 \
                      +request_resets +rounds=1000 +seed=1500
ECO1_TIMED_RESET   := +core_ps=943 +core_reset_late +seed=943 +core_reset_ps=900 +snap_req_ps=40 +snap_ack_ps=40 \
                      +bus_ps=40 +timed_resets +rounds=1000

.PHONY: eco1-units
eco1-units: eco1-src
	@for tool in iverilog vvp verilator $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "eco1-units: $$tool not found"; exit 1; }; \
	done
	rm -rf $(ECO1_UNITS_OUT)
	mkdir -p $(ECO1_UNITS_OUT)

	SIM_MODELS=$(CURDIR)/sim sh $(ECO1_SRC)/tb/unit/sys/run.sh crossing design

	$(call eco1_crossing_mutant,toggle,teq_regs,$(ECO1_TOGGLE_FAULT),cfg_req changed,+zero_delay)
	$(call eco1_crossing_mutant,status,teq_regs,$(ECO1_STATUS_FAULT),status copied before,+zero_delay +core_ps=6000)
	$(call eco1_crossing_mutant,clear,teq_regs,$(ECO1_CLEAR_FAULT),cfg_req cleared,+zero_delay +core_ps=6000)
	$(call eco1_crossing_mutant,valid,teq_regs,$(ECO1_VALID_FAULT),status copied without a snapshot,$(ECO1_REQUEST_RESET))
	$(call eco1_crossing_mutant,bus,teq_ctrl,$(ECO1_BUS_FAULT),status copied without a snapshot,$(ECO1_TIMED_RESET))
	@grep '^Reset skew' $(ECO1_UNITS_OUT)/bus.log
	$(call eco1_skew_mutant,launch,$(ECO1_LAUNCH_FAULT),torn configuration,+core_ps=943 +seed=943)
	@echo "eco1-units: each faulty register block and core breaks its handshake rule, as it must"

	$(PYTHON) eco/gen_acquisition.py --check
	@echo "eco1-units: PASS"

# A crossing run on a faulty copy of one unit, which must fail with the named
# rule. $(1) name, $(2) unit, $(3) the change as a sed command, $(4) the start
# of the rule's message, $(5) plusargs
define eco1_crossing_mutant
	mkdir -p $(ECO1_UNITS_OUT)/$(1)
	sed "$(3)" $(ECO1_SRC)/rtl/$(2).sv > $(ECO1_UNITS_OUT)/$(1)/$(2).sv
	if cmp -s $(ECO1_SRC)/rtl/$(2).sv $(ECO1_UNITS_OUT)/$(1)/$(2).sv; then \
	  echo "eco1-units: the line to change was not found in $(2).sv"; exit 1; \
	fi
	iverilog -g2012 -o $(ECO1_UNITS_OUT)/$(1)/crossing.vvp -s teq_crossing_tb \
	  $(addprefix $(ECO1_SRC)/tb/unit/sys/,teq_crossing_tb.sv teq_crossing_check.sv) $(ECO1_UNITS_OUT)/$(1)/$(2).sv \
	  $(patsubst %,$(ECO1_SRC)/rtl/%.sv,$(filter-out $(2),$(ECO1_CROSSING_RTL)))
	if vvp -n $(ECO1_UNITS_OUT)/$(1)/crossing.vvp $(5) > $(ECO1_UNITS_OUT)/$(1).log 2>&1; then \
	  echo "eco1-units: the crossing run passed on the faulty $(2) ($(1))"; exit 1; \
	fi
	grep -q 'ERROR: crossing check .*$(4)' $(ECO1_UNITS_OUT)/$(1).log || { tail -20 $(ECO1_UNITS_OUT)/$(1).log; exit 1; }
	@grep -m 1 'ERROR: crossing check' $(ECO1_UNITS_OUT)/$(1).log
endef

# A reset skew run on a faulty copy of teq_regs, which must fail with the
# named rule. $(1) name, $(2) the change as a sed command, $(3) the start of
# the rule's message, $(4) plusargs
define eco1_skew_mutant
	mkdir -p $(ECO1_UNITS_OUT)/$(1)
	sed "$(2)" $(ECO1_SRC)/rtl/teq_regs.sv > $(ECO1_UNITS_OUT)/$(1)/teq_regs.sv
	if cmp -s $(ECO1_SRC)/rtl/teq_regs.sv $(ECO1_UNITS_OUT)/$(1)/teq_regs.sv; then \
	  echo "eco1-units: the line to change was not found in teq_regs.sv"; exit 1; \
	fi
	iverilog -g2012 -o $(ECO1_UNITS_OUT)/$(1)/reset_skew.vvp -s teq_reset_skew_tb \
	  $(addprefix $(ECO1_SRC)/tb/unit/sys/,teq_reset_skew_tb.sv teq_crossing_check.sv) $(ECO1_UNITS_OUT)/$(1)/teq_regs.sv \
	  $(addprefix $(ECO1_SRC)/rtl/,teq_ctrl.sv teq_sync.sv teq_reset_sync.sv)
	if vvp -n $(ECO1_UNITS_OUT)/$(1)/reset_skew.vvp $(4) > $(ECO1_UNITS_OUT)/$(1).log 2>&1; then \
	  echo "eco1-units: the reset skew run passed on the faulty teq_regs ($(1))"; exit 1; \
	fi
	grep -q 'ERROR: reset skew check .*$(3)' $(ECO1_UNITS_OUT)/$(1).log || { tail -20 $(ECO1_UNITS_OUT)/$(1).log; exit 1; }
	@grep -m 1 'ERROR: reset skew check' $(ECO1_UNITS_OUT)/$(1).log
endef

# ============================================================================
# Crossing handshake proof
# ============================================================================

# Both handshakes with free clocks and reset pins under the minimum reset
# length, on PDR (eco/proof/handshake.sby gives why not k-induction). The
# covers show each copy and each reset case. The late tasks prove every
# property again with synchronizers whose first stage may resolve one edge
# late.
#
# Six faulty copies must then fail the properties that they break: a launch
# that does not wait for the acknowledge, a status copy that does not wait for
# its snapshot, a core that writes the snapshot bus at every edge, a register
# block that reads the snapshot acknowledge ahead of its synchronizer, and two
# that copy the status without snap_valid. Without it, an acknowledge that
# the core gave in reset, taken one clk_reg edge before core_alive falls,
# loads snap_bus for no snapshot. The second of the two also keeps its status
# while the core is in reset, so that load is not cleared at the next edge.
ECO1_HANDSHAKE      := eco/proof/handshake.sby
ECO1_HANDSHAKE_OUT  := build/eco1/handshake
ECO1_LATE_TASKS     := prove_late copy_settled_late copy_whole_late snap_settled_late snap_fresh_late \
                       ready_fresh_late first_transfer_late snap_same_late snap_cleared_late
ECO1_PENDING_FAULT  := s/ \& ~cfg_pending \& ~cfg_clear/ \& ~cfg_clear/
ECO1_ARRIVED_FAULT  := s/assign snap_arrived = snap_wait \& ~snap_pending;/assign snap_arrived = snap_wait;/
ECO1_WRITE_FAULT    := 0,/if (snap_req_sync != snap_ack) begin/s//if (1'b1) begin/
ECO1_ACK_FAULT      := s/assign snap_pending = snap_req ^ snap_ack_sync;/assign snap_pending = snap_req ^ snap_ack;/
ECO1_COPY_FAULT     := s/end else if (snap_arrived \&\& snap_valid_sampled) begin/end else if (snap_arrived) begin/
ECO1_ALIVE_FAULT    := $(ECO1_COPY_FAULT);s/if (!rst_n || !core_alive) begin/if (!rst_n) begin/

.PHONY: eco1-handshake
eco1-handshake: eco1-src
	@for tool in sby yosys yosys-abc yosys-smtbmc z3; do \
	  command -v $$tool > /dev/null || { echo "eco1-handshake: $$tool not found"; exit 1; }; \
	done
	rm -rf $(ECO1_HANDSHAKE_OUT)
	mkdir -p $(ECO1_HANDSHAKE_OUT)

	sby -f $(ECO1_HANDSHAKE) -d $(ECO1_HANDSHAKE_OUT)/prove prove
	grep -q 'DONE (PASS, rc=0)' $(ECO1_HANDSHAKE_OUT)/prove/logfile.txt
	sby -f $(ECO1_HANDSHAKE) -d $(ECO1_HANDSHAKE_OUT)/cover cover
	test $$(grep -c 'summary:   reached cover statement' $(ECO1_HANDSHAKE_OUT)/cover/logfile.txt) -eq 6

	for task in $(ECO1_LATE_TASKS); do \
	  sby -f $(ECO1_HANDSHAKE) -d $(ECO1_HANDSHAKE_OUT)/$$task $$task || exit 1; \
	  grep -q 'DONE (PASS, rc=0)' $(ECO1_HANDSHAKE_OUT)/$$task/logfile.txt || exit 1; \
	done
	for task in snap_same snap_cleared; do \
	  sby -f $(ECO1_HANDSHAKE) -d $(ECO1_HANDSHAKE_OUT)/$$task $$task || exit 1; \
	  grep -q 'DONE (PASS, rc=0)' $(ECO1_HANDSHAKE_OUT)/$$task/logfile.txt || exit 1; \
	done

	$(call eco1_handshake_fault,pending,teq_regs,$(ECO1_PENDING_FAULT),copy_settled copy_whole copy_settled_late copy_whole_late)
	$(call eco1_handshake_fault,arrived,teq_regs,$(ECO1_ARRIVED_FAULT),snap_settled snap_fresh snap_settled_late)
	$(call eco1_handshake_fault,write,teq_ctrl,$(ECO1_WRITE_FAULT),snap_settled snap_settled_late)
	$(call eco1_handshake_fault,ack,teq_regs,$(ECO1_ACK_FAULT),snap_settled snap_settled_late)
	$(call eco1_handshake_fault,valid,teq_regs,$(ECO1_COPY_FAULT),snap_fresh_late snap_same_late)
	$(call eco1_handshake_fault,alive,teq_regs,$(ECO1_ALIVE_FAULT),snap_cleared_late)
	@echo "eco1-handshake: PASS (every property holds with ideal and with late synchronizers, every cover is reached, and each faulty copy fails)"

# $(1) name, $(2) unit, $(3) the change as a sed command, $(4) the tasks that
# must fail
define eco1_handshake_fault
	mkdir -p $(ECO1_HANDSHAKE_OUT)/$(1)
	sed "$(3)" $(ECO1_SRC)/rtl/$(2).sv > $(ECO1_HANDSHAKE_OUT)/$(1)/$(2).sv
	if cmp -s $(ECO1_SRC)/rtl/$(2).sv $(ECO1_HANDSHAKE_OUT)/$(1)/$(2).sv; then \
	  echo "eco1-handshake: the line to change was not found in $(2).sv"; exit 1; \
	fi
	sed 's#^$(ECO1_SRC)/rtl/$(2).sv#$(ECO1_HANDSHAKE_OUT)/$(1)/$(2).sv#' $(ECO1_HANDSHAKE) > $(ECO1_HANDSHAKE_OUT)/$(1).sby
	for task in $(4); do \
	  if sby -f $(ECO1_HANDSHAKE_OUT)/$(1).sby -d $(ECO1_HANDSHAKE_OUT)/$(1)/$$task $$task \
	      > $(ECO1_HANDSHAKE_OUT)/$(1)_$$task.log 2>&1; then \
	    echo "eco1-handshake: $$task passed on the faulty $(2) ($(1))"; exit 1; \
	  fi; \
	  grep -q 'DONE (FAIL, rc=2)' $(ECO1_HANDSHAKE_OUT)/$(1)_$$task.log || { tail -20 $(ECO1_HANDSHAKE_OUT)/$(1)_$$task.log; exit 1; }; \
	  echo "eco1-handshake: $$task fails on the faulty $(2) ($(1)), as it must"; \
	done
endef
