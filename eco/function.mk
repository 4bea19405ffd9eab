# ----------------------------------------------------------------------------
# function.mk    Function checks of the release 1.1 ECO
# ----------------------------------------------------------------------------

ECO1_PROOF      := eco/proof/smp_stalls_wrap.sby
ECO1_PROOF_OUT  := build/eco1/proof
ECO1_SATURATING  = $(ECO1_PROOF_OUT)/saturating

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
	@echo "eco1-proof: PASS (the saturating counter fails the proof, as it must)"
