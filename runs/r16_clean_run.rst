=====================================
Run 16: the Clean Run of Release 1.1
=====================================

1 What was run
==============

Run 16 is ``make signoff THREADS=14`` in a fresh clone of ``2f37c58`` with
an empty build folder (a link to an empty folder under ``/var/cache``) and
the locked limits beside the clone, started at 07:59 UTC with nothing else
on the machine. It is release 1.1's target in one piece: release 1.0's
layout from synthesis through its four ECO passes, the patched synthesis,
the two passes of the release 1.1 ECO, their views, the ECO
configuration's sign-off and the own checks on the ECO's layout.

Since run 15 (``bdeaab1``, finished by hand at ``a1b3474``) the commits
fixed the ECO scripts at their cause (``801ad19``, ``07f8fee``,
``69d49d3``, ``a1b3474``), added ``scripts/view_changes.py`` and the first
record of the ECO configuration (``2f37c58``), and changed documents. No
input of release 1.0's stages changed.

2 Release 1.0's layout
======================

The seven flow stages ran from the empty build folder::

  Elapsed time:  3:41.80 (1_2_yosys, synthesis; 3:49 in run 15)
  Elapsed time: 18:49.21 (3_3_place_gp, global placement; 18:48)
  Elapsed time: 12:28.91 (4_1_cts, clock tree; 12:49)
  Elapsed time: 23:58.99 (5_1_grt, global route; 23:37)
  Elapsed time: 27:06.03 (5_2_route, detailed route, 20.9 GB; 26:08)

The flow's final report ended at 09:48 UTC, 1 hour 49 minutes after the
start. The stage logs give the same hashes of the databases of synthesis,
floorplan, placement, clock tree, detailed route and fill as run 15's.

The four ECO passes of release 1.0 followed, as listed below.

==========================  ===============  ===============  ==============================
Stage                       End (UTC)        Attempts         Result against run 15
==========================  ===============  ===============  ==============================
flow's final report         09:48            n/a              same databases
ECO pass ``eco_clock``      10:47 (59 min)   3 (two stops)    same stops (DRT-1231)
ECO pass ``eco_clock2``     11:11 (24 min)   1                same database
ECO pass ``eco``            11:36 (25 min)   1                same database
ECO pass ``eco2``           12:10 (34 min)   1                same database
==========================  ===============  ===============  ==============================

``eco_clock`` stopped twice on DRT-1231, on the same two pins as in runs 9
to 15, and routed on its third attempt. Its database could not be compared,
since run 15's build had lost that pass's results. The final report of
``eco2`` gave release 1.0's figures again::

  worst slack max 7.57
  worst slack min 2.13
  tns max 0.00

Release 1.0's layout was ready 4 hours 11 minutes after the start,
against about 4 hours in run 15.

3 Release 1.1 ECO
=================

The patched copy was synthesized with the release's script from 12:10 to
12:14. The first pass (``flow/eco1.tcl``) on ``eco2/6_final.odb`` then
found the cones of run 15 and routed them in one attempt, from 12:16 to
12:37::

  [INFO FLW-0965] eco1: 653 cells and 97 registers created
  [INFO FLW-0966] eco1: 221 dead cells removed
  [INFO FLW-0986] eco: 653 cells changed, 2615 cells around them
  [INFO FLW-0985] eco: 4010 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

Its database equals run 15's byte for byte. The timing pass
(``flow/eco1_timing.tcl``) ran from 12:37 with the same steps as run 15's
last attempt::

  [INFO FLW-0974] eco1: new loads of 238 nets of release 1.0 behind a buffer each
  [INFO FLW-0951] eco1: 182080 cells of release 1.0 held, 891 ECO cells free
  [INFO FLW-0958] eco1: 3 size steps on drivers over a slew or capacitance limit
  [INFO FLW-0953] eco1: 1 hold endpoints below 2.0 ps
  [INFO FLW-0956] eco1: 4 delay buffers at 1 endpoints
  [INFO FLW-0986] eco: 245 cells changed, 1456 cells around them
  [INFO FLW-0985] eco: 2163 nets to route again

It routed the 2,163 nets in one attempt with no violation, and its final
report (11 minutes 40 seconds) and GDS ended at 13:11, 5 hours 11 minutes
after the start. Its database equals run 15's byte for byte, and its final
report gave release 1.0's figures again::

  worst slack max 7.57
  worst slack min 2.13
  tns max 0.00

The ECO's part of the run, from the patched synthesis to the GDS, took
61 minutes (12:10 to 13:11): 4 minutes of synthesis, 23 of the first pass
and 34 of the timing pass.

4 Views, sign-off and own checks
================================

The views were built from 13:11 to 13:27 (one step at a time, as ``make
signoff`` runs them), and their committed copies in ``views/release1.1``
came out unchanged. The sign-off command ran from 13:27 to 14:01, with the
own checks that do not read its report beside it, and passed::

  PASS  frozen       7 of 7 items passed, 536 s
  PASS  slack        39 of 39 items passed, 1006 s
  PASS  gatesim      24 of 24 items passed, 1326 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  ir           2 of 2 items passed, 1726 s
  PASS  routing      6 of 6 items passed, 2052 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS walleye_teq_eco1: 31 passed; not applicable: antenna, levels, faults

The record check compared with the figures that ``--record`` wrote on run
15's layout. Every figure of the two reports is equal but the RTL
simulation time (9.8 s against 9.5 s). The own checks passed::

  check_stack: PASS (no shape on M8, M9, V7, V8)
  pass  SLVT 29328 of 172359 standard cells, 17.02% (at most 25%), LVT 143031, RVT 0, other 0
  check_layout: PASS
  clock slew SS func: 64.4 ps at clock_repeater_11515230/A (limit 70.0), 0 of 25438 pins over: pass
  scan-shift: PASS, 8 chains
  scan-shift: PASS, 8 chains          (Icarus)
  four-state: PASS
  check_ir: PASS (worst 2.029 %)

The chains measured 2,781, 2,781, 2,781, 2,780, 2,764, 2,764 and 2,764
flops on ``clk_core`` and 202 on ``clk_reg`` in both simulators. The target
ended at 14:02 UTC, 6 hours 2 minutes after the start.

A second sign-off run with ``--release`` (``-j 4``, lowest priority, its
own output folder, from a clone of ``73b93e8`` on the same build) was
started at 13:27 beside the sign-off step. Eight of its checks had passed
when it was stopped at 14:03, so that the results could be committed
within the working session.

5 Against release 1.0
=====================

The figures of sign-off on the two layouts are listed below. Release 1.0's
are those of run 13.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup at SS                            +7.6 ps             +7.6 ps
Hold at FF                             +2.1 ps             +2.1 ps
Port registers from the mean at SS     30.0 ps             29.8 ps
Clock-pin slew at TT                   49.7 ps             49.7 ps
Static drop, VDD and VSS               2.032%, 1.964%      2.029%, 1.962%
Workload power                         176.16 mW           176.19 mW
Synthesized cells                      159,254             159,756
Placed cells                           171,684             172,359
Cells added, removed, resized, moved   n/a                 896, 221, 0, 0
Nets rerouted                          n/a                 4,254
Run time, clean build                  about 5 h (run 13)  6 h 2 min
=====================================  ==================  ==================

The plan's goals hold: 0 cells moved, 896 cells added against 1,150 and
4,254 nets rerouted against 35,000.

6 Not run
=========

- ``--release`` on the ECO configuration was stopped before its end
  (section 4).
- ``--record`` was not run again on run 16's layout. The record check
  compared run 16 with the figures that ``--record`` wrote on run 15's
  layout, whose databases run 16 rebuilt byte for byte.
- Later commits changed the stage keys' table (``flow/stages.toml``: the
  finish stage is done with its database, not its GDS), added the snapshot
  and read proofs of ``make eco1-proof`` and changed documents. No input of
  a stage or of sign-off changed, and no resumed build has run with the new
  table.
- Beside the run, in its first hour, two OpenSTA sessions of two threads
  traced the later ``dec_valid`` arc on run 15's build (Integration Notes,
  section 12.2), and the proofs ran for about a minute.
- Release 1.1's views were not read into a parent design; the view checks
  of ``make views`` compare them with the block's own layout only.

