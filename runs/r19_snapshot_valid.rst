==============================================
Run 19: the Snapshot Valid Flag of Release 1.1
==============================================

1 What was run
==============

Run 19 lays out release 1.1's patch with the snapshot's valid flag
(Turbo Equalizer Specification, section 15.6). The core acknowledges a
snapshot request also while it is in reset, without a snapshot, and
``u_regs`` could see that acknowledge one ``clk_reg`` edge before it saw the
core reset, so it copied ``snap_bus`` for a request that took no snapshot.
Each acknowledge now loads ``u_ctrl.snap_valid`` with the core's ``rst_n``,
and the status registers copy the bus only when it is 1.

Both attempts are ``make signoff THREADS=14`` in a clone on a copy of run
18's build folder that holds release 1.0's layout (the seven flow stages and
the four ECO passes of release 1.0 kept by their keys). Each starts at the
patched synthesis.

=======  ============  ===========  ==========================================
Attempt  Commit        Start (UTC)  Result
=======  ============  ===========  ==========================================
19a      ``dd571f4``   21:04        timing pass final report: -104.4 ps setup
                                    at SS on the crossing bound, stopped
19b      ``3af5823``   23:40        timing pass final report: +7.23 ps setup,
                                    +2.14 ps hold; views and sign-off not run
=======  ============  ===========  ==========================================

2 Attempt 19a
=============

The first ECO pass created 1,011 cells and 100 registers and removed 535
dead cells (run 18: 840, 99 and 321), because the 97 status registers of
release 1.0 now have a changed D cone.
The first pass routed in one attempt, with no DRT-1231 stop. The timing
pass put the new loads of 427 release nets behind a buffer each (238 in run
18) and reported 55 release drivers with slew or capacitance left on the
first pass's extraction, all on ``snap_bus`` bits and cone drivers whose
nets it split.

The final report of ``eco1_timing`` gave::

  worst slack max -104.37
  worst slack min 1.17
  tns max -3707.99

Every failing path starts at ``u_ctrl.snap_valid``. Synthesis had merged
the flag into the status copy's enable, so the enable tree of the 129
status registers lay on the ``clk_core`` to ``clk_reg`` crossing, which is
bounded to 943 ps without clock latency (section 9.2)::

  u_ctrl.snap_valid/QN (SDFHx1)      132.15   132.15
  eco1__270230_/Y (INVx1)            104.58   236.73
  eco1__270231_/Y (AND3x4)            78.94   315.66
  eco1_fanout_42726284/Y (BUFx16f)    40.51   356.17   258 loads, 346.65 fF
  eco1__270419_/Y (OA211x2)          607.58   963.75
  u_regs.status_sof_errors[8]/D       49.47  1013.22   required 908.85

A flat OpenSTA session on the final database at SS (the flow's SDC and
SPEF) showed that the paths from the ``snap_bus`` bits keep +509 ps, so the
flag alone was the cause.

3 Fix
=====

The flag has settled a full ``clk_reg`` period before the synchronizer
shows its acknowledge, like the bus, so ``u_regs`` samples it in one flop
of ``clk_reg`` (``snap_valid_sampled``, placed at ``u_regs.snap_wait``) and
gates the copy with that flop (``3af5823``). The crossing is then one wire
under the 943 ps bound, and the enable tree is a ``clk_reg`` path with
5 ns. The handshake proof's ``snap_settled`` requires the bus and the
flag to be unchanged for the two ``clk_reg`` edges before a copy, which
include the edge that samples the flag. A trial that asked for three edges
failed ``prove`` at step 31 on a legal sequence: the flag changed one solver
step before the edge at which the acknowledge's first stage took it, and
was sampled one edge later, a full period after the change.

================================  ===========================  ===========================
Figure                            Attempt 19a (``dd571f4``)    Attempt 19b (``3af5823``)
================================  ===========================  ===========================
Registers and cells created       100, 1,011                   101, 992
Dead cells removed                535                          526
Setup at SS (timing pass report)  -104.4 ps, TNS -3,708 ps     +7.23 ps
Hold (timing pass report)         +1.17 ps                     +2.14 ps
================================  ===========================  ===========================

4 Not done
==========

Attempt 19b routed both ECO passes with no router marker and its timing
pass report gave +7.23 ps setup and +2.14 ps hold, but its views, the ECO
configuration's sign-off and the own checks had not run when this record
was written, so release 1.1 with the flag is not signed off. ``--record``
and ``--release`` have not run on it. The committed views and frozen table
are still run 18's. On ``3af5823`` and later, ``make eco1-units``,
``make eco1-handshake`` (every late task), ``make eco1-proof`` and the ECO
configuration's lock, design, bench, coverage and mutant checks passed in
the working tree; no clean clone ran ``make ci``.
