==========================================================
Run 15: the Release 1.1 ECO on Release 1.0's Final Layout
==========================================================

1 What was run
==============

The machine was new again, with no build folder. Run 15 is ``make signoff
THREADS=14`` in a fresh clone of ``bdeaab1`` with an empty build folder
under ``/var/cache``, started at 00:54 UTC with nothing else on the
machine. It is the first run of release 1.1's target: release 1.0's layout
from synthesis through its four ECO passes, then the patched synthesis, the
two ECO passes of release 1.1, their views, the ECO configuration's
sign-off and the own checks.

The run did not go through in one piece. It stopped three times at faults
of the release 1.1 scripts, each fixed at its cause and resumed on the kept
build, as listed below.

=========  ===================  ==================================================================
Time       Commit               Step
=========  ===================  ==================================================================
00:54      ``bdeaab1``          clean start; release 1.0's layout to its last ECO pass ``eco2``
                                (04:54), patched synthesis
04:59      ``bdeaab1``          make stopped at the first ECO pass: a target variable that names
                                itself (``ECO1_SCOPE``)
05:04      ``801ad19``          fresh clone on the kept build; the stage keys kept every release
                                stage; the first ECO pass ran (05:11 to 05:38)
05:49      ``801ad19``          the timing pass was stopped after its repair had left a release
                                driver over its capacitance limit and a release path at -0.8 ps
05:52      ``07f8fee``          timing pass with the load buffers; stopped at FLW-0952
                                (section 4)
05:57      ``69d49d3``          timing pass to GDS (06:34), then views, sign-off and own checks
                                by hand (section 5)
06:44      ``a1b3474``          sign-off again with the ``[frozen]`` table's reason, to 07:16
=========  ===================  ==================================================================

2 Release 1.0's layout
======================

The seven flow stages ran from the empty build folder at fourteen threads::

  Elapsed time:  3:49 (1_2_yosys, synthesis; 2:43 in run 13)
  Elapsed time: 18:48 (3_3_place_gp, global placement; 20:31)
  Elapsed time: 12:49 (4_1_cts, clock tree; 13:44)
  Elapsed time: 23:37 (5_1_grt, global route; 26:48)
  Elapsed time: 26:08 (5_2_route, detailed route; 30:11)

The flow's final report ended at about 02:41 UTC, 1 hour 47 minutes after
the start. The first
ECO pass ``eco_clock`` stopped twice on DRT-1231, on the same two pins as
in runs 9 to 14, and routed on its third attempt (03:29). The passes
``eco_clock2`` (03:51), ``eco`` (04:13) and ``eco2`` (about 04:54) routed
in one attempt each. The final report of ``eco2`` gave the sign-off figures
of release 1.0 exactly::

  worst slack max 7.57
  worst slack min 2.13
  tns max 0.00

Release 1.0's layout was therefore ready about 4 hours after the start,
against 4 hours 3 minutes in run 13.

3 First ECO pass
================

The first pass (``flow/eco1.tcl``) on ``eco2/6_final.odb`` found cones of
the same size as run 14's trial and routed in one attempt with no DRT-1231 stop::

  [INFO FLW-0965] eco1: 653 cells and 97 registers created
  [INFO FLW-0966] eco1: 221 dead cells removed
  [INFO FLW-0986] eco: 653 cells changed, 2615 cells around them
  [INFO FLW-0985] eco: 4010 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

The new registers took 17 ``clk_core`` and 9 ``clk_reg`` leaf nets, at
most four new sinks each, and the chains came out as planned: 2,781,
2,781, 2,781, 2,780, 2,764, 2,764 and 2,764 flops on ``clk_core`` and 202
on ``clk_reg``.

OpenSTA on the pass's extraction, before the timing pass, showed two
faults of the method. The cones read nets of release 1.0 at their drivers,
so the new loads hung on release nets:

=====================================================  ==========================  ==========
Finding                                                Release 1.0 (``eco2``)      First pass
=====================================================  ==========================  ==========
Worst setup slack at SS, ``u_core_reset.stage2`` to    +7.57 ps (worst overall)    -0.76 ps
``dec_valid``
Capacitance of ``_270258_/Y`` (AOI21x1 of ``u_regs``,  within 23.04 fF             70.13 fF
64 new loads)
Pins over the 320 ps slew limit                        0                           200
=====================================================  ==========================  ==========

On the ``dec_valid`` path, one new INVx1 and its wire on the output of the
release NOR2x1 that gates ``u_core_reset.stage2`` raised that net's slew to
92 ps. Two new AO21x2 drivers of the read mux were at 63 and 65 fF with no
stronger cell of their kind.

4 Timing pass
=============

``flow/eco1_timing.tcl`` now puts the new loads of every net of release
1.0 behind one buffer at that net's driver, sized by the number of loads
(BUFx2 to BUFx12f), so the release net keeps its own load and a short wire,
and gives a new driver with no stronger cell a buffer of the same kind for
its loads. Its first run stopped::

  [ERROR FLW-0952] eco1: release cell eco1_load_23726094 was changed by the repair

because ``insert_buffer`` appends a number to the name that it is given, so
the script had listed its new buffers under names that did not exist and
then held them as release cells. It now takes each buffer's name from the
driver of its loads. The pass that followed::

  [INFO FLW-0974] eco1: new loads of 238 nets of release 1.0 behind a buffer each
  [INFO FLW-0951] eco1: 182080 cells of release 1.0 held, 891 ECO cells free
  [INFO FLW-0958] eco1: 3 size steps on drivers over a slew or capacitance limit
  [INFO FLW-0953] eco1: 1 hold endpoints below 2.0 ps
  [INFO FLW-0956] eco1: 4 delay buffers at 1 endpoints
  [INFO FLW-0986] eco: 245 cells changed, 1456 cells around them
  [INFO FLW-0985] eco: 2163 nets to route again

Its detailed route of the 2,163 nets, from 06:02, ended at 06:21 with no
violation, in one attempt. The final report of ``eco1_timing`` on its
extraction gave release 1.0's figures again::

  worst slack max 7.57
  worst slack min 2.13
  tns max 0.00

The layout holds 896 cells of the ECO: the 653 of the first pass, 238 load
buffers, one fanout buffer and 4 hold delay buffers.

5 Views, sign-off and own checks
================================

The build's stage keys of the four release ECO passes were lost on the way.
ORFS merges the finish stage's GDS again whenever its target is asked for,
so in the resumed checkout ``base/6_final.gds`` became newer than the ECO
passes' results, and the keys' record then took those passes for unfinished
and removed their keys. A second resume at ``07f8fee`` in the same build
began to rebuild ``eco_clock`` and was stopped a minute later; it had
emptied that pass's folder, but ``eco2``, which the ECO reads, was intact.
The timing pass, the views, the sign-off command and the own checks were
therefore run by hand with the commands of ``make signoff``, on the
ECO's layout:

::

  make THREADS=14 -o .../eco1/eco_pass.done .../eco1_timing/eco_pass.done
  make -j 7 views THREADS=14 FINAL_RESULTS=.../eco1_timing VIEWS_DIR=build/eco1/views \
    VIEWS_COMMITTED=views/release1.1
  signoff run signoff/walleye_teq_eco1.toml -j 12 --out build/signoff/eco1
  make check-stack check-layout check-clock-slew scan-shift scan-shift-icarus four-state \
    check-ir (one at a time, with the ECO's results and GATESIM_THREADS=2)

The first sign-off run, started at 06:37, stopped its frozen check at once::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.except needs its reason, in words (three or more)

and its lock check had nothing to compare, since no locked limits lay beside
that checkout. The ``[frozen]`` table now carries its reason
(``scripts/eco_frozen.py`` at ``a1b3474``), the locked limits were put
beside the checkout, and sign-off was started again at 06:44.

The second sign-off run ended at 07:16 with every check passed but one::

  PASS  frozen       7 of 7 items passed, 398 s
  PASS  slack        39 of 39 items passed, 872 s
  PASS  electrical   13 of 13 items passed, 859 s
  PASS  gatesim      24 of 24 items passed, 1196 s
  PASS  drc          3 of 3 items passed, 1408 s
  PASS  ir           2 of 2 items passed, 1537 s
  PASS  routing      6 of 6 items passed, 1821 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for walleye_teq_eco1: run once with --record, and commit it
  SIGNOFF FAIL walleye_teq_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record check compares a run with the figures that ``--record`` wrote
for the same configuration, and the ECO configuration had none yet.
``signoff run signoff/walleye_teq_eco1.toml -j 14 --record`` on the same
layout and checkout, from 07:17 to 07:47, wrote them and passed::

  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS walleye_teq_eco1: 30 passed; not applicable: antenna, levels, faults, record

The
own checks passed on the ECO's layout: ``make check-stack``, ``make
check-layout`` (SLVT 29,328 of 172,359 cells, 17.02%), ``make
check-clock-slew`` (64.4 ps at SS, 59.0 ps at TT and 57.0 ps at FF over
25,438 clock-tree pins, against 70 ps), ``make scan-shift`` and ``make
scan-shift-icarus`` (8 chains each, with the lengths of section 3), ``make
four-state`` and ``make check-ir`` (worst 2.029%).

The figures of sign-off on the two layouts are listed below. Release 1.0's
are those of run 13, which equal ``runs/signoff.csv``.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup at SS                            +7.6 ps             +7.6 ps
Hold at FF, TT, SS                     +2.1, +9.3, +19.6   +2.1, +9.3, +19.6
                                       ps                  ps
Port registers from the mean at SS     30.0 ps             29.8 ps
Clock-pin slew at TT                   49.7 ps             49.7 ps
Worst slew, capacitance                304.3 ps, 19.97 fF  304.3 ps, 19.97 fF
Static drop, VDD and VSS               2.032%, 1.964%      2.029%, 1.962%
Workload power                         176.16 mW           176.19 mW
Synthesized cells                      159,254             159,756
Placed cells                           171,684             172,359
Cell area                              22,454.5 um2        22,537.6 um2
Wire length                            1,117,430 um        1,142,027 um
Timed endpoints                        81,632              82,020
Cells added, removed, resized, moved   n/a                 896, 221, 0, 0
Nets rerouted                          n/a                 4,254
=====================================  ==================  ==================

The goals of the plan hold: 0 cells moved, 896 cells added against 1,150
and 4,254 nets rerouted against 35,000. Setup and hold equal release 1.0's
to the last digit printed (1 fs). The slack of the ECO's own paths was not
listed separately.

6 Not run
=========

- No ``make signoff`` of release 1.1 has run through in one piece from an
  empty build folder. Run 15's parts came from five checkouts of one build,
  and the last steps were run by hand.
- ``--release`` was not run on the ECO configuration, and release 1.1 has
  not been released.
- The stage keys of release 1.0's four ECO passes were removed from the
  build (section 5), and ``eco_clock``'s results were emptied by the
  stopped resume, so this build cannot be resumed past release 1.0's flow
  stages.
- The first ECO pass's figures before the timing pass come from OpenSTA in
  a session of its own on that pass's extraction, not from sign-off.
- The paths behind the later ``dec_valid`` and ``smp_ready`` outputs of
  the release 1.1 models (Integration Notes, section 12.2) were not traced.
