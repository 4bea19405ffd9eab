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
