=====================================
Run 18: the Mended ECO of Release 1.1
=====================================

1 What was run
==============

Run 18 is ``make signoff THREADS=14`` in a fresh clone of ``2f63b47`` on
run 17's build folder (a link to the folder under ``/var/cache`` that run
17 left), with the locked limits beside the clone, started at 02:14 UTC. It
lays out release 1.1's patch with both mends for the first time: release
1.0's remaining ECO passes, the patched synthesis, the two passes of the
release 1.1 ECO, their views, the ECO configuration's sign-off and the own
checks on the ECO's layout.

The stage keys of run 17 matched in the clone (``make stamps-status``): the
seven flow stages and ``eco_clock`` were kept, and the run started at the
second ECO pass of release 1.0. The flow's GDS merge of the finish stage
ran again first (35 s) and did not change a key. At 02:17 the clone was
moved on to ``b086c4b``, which changes only ``make ci``, the README and the
reason line that ``scripts/eco_frozen.py`` writes. None of them is an input
of a stage, and the frozen table is written after the ECO's first pass,
which had not started then.

Two clean clones ran ``bash .ci/run`` with an empty HOME beside the run, at
the lowest priority. The first, of ``1a600d3`` (02:17 to 02:45 UTC), passed
every step but stopped before its count line, which the next commit mended.
The second, of ``a964155`` (03:18 to 03:46), passed with ``ci: 11 passed, 0
failed`` in 28.4 minutes. OpenSTA sessions of one thread traced the
``dec_valid`` path on the databases of both releases (section 5).

2 Release 1.0's layout
======================

The three remaining ECO passes of release 1.0 routed in one attempt each,
with no DRT-1231 stop, as listed below. They took about twice as long as in
run 16, partly with the CI run beside them.

==========================  ===============  ===============  ==============================
Stage                       End (UTC)        Attempts         Changes routed
==========================  ===============  ===============  ==============================
ECO pass ``eco_clock``      kept (run 17)    3 (run 17)       n/a
ECO pass ``eco_clock2``     03:05 (50 min)   1                4 cells, 151 nets
ECO pass ``eco``            03:56 (51 min)   1                63 cells, 2,372 nets
ECO pass ``eco2``           05:00 (64 min)   1                4 cells, 200 nets
==========================  ===============  ===============  ==============================

The final report of ``eco2`` gave release 1.0's figures again::

  worst slack max 7.57
  worst slack min 2.13
  tns max 0.00

The databases have these leading hashes, for later runs to compare with.

=======================  ====================
Database                 sha1 (first 20)
=======================  ====================
``eco_clock2/6_final``   01741e9c325ccc89651b
``eco/6_final``          75a9097e18c4f2be9593
``eco2/6_final``         9c583441af8a4f3d2e2e
=======================  ====================

3 Release 1.1 ECO
=================

The patched copy with both mends was synthesized from 05:00 to 05:08 UTC.
The first pass (``flow/eco1.tcl``) on ``eco2/6_final.odb`` then found the
cones of the mended patch and routed them in one attempt, from 05:09 to
06:01::

  [INFO FLW-0965] eco1: 840 cells and 99 registers created
  [INFO FLW-0966] eco1: 321 dead cells removed
  [INFO FLW-0971] eco1: chain 7 has 204 flops
  [INFO FLW-0986] eco: 840 cells changed, 4166 cells around them
  [INFO FLW-0985] eco: 6308 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

The cone report names 146 changed endpoints (the 73 registers of
``flow/eco1.mk``, each with its clock and data pin) and 198 new endpoints.
Outside the ECO's scope, 19 registers of the patched synthesis carry names
that release 1.0's synthesis does not use, and as many of release 1.0's are
gone, all in ``u_det`` (stream slots of windows 2 and 6, ``xreq_addr`` and
``xreq_we`` bits): synthesis kept the other register of a merged equal
pair. The pass leaves the layout's registers there as they are, and the
equivalence check judges the result. The
two new registers of the mends, ``u_regs.restart`` and
``u_regs.send_reset``, were placed at ``u_regs.resend`` and joined chain 7
on ``clk_reg``. The dry cone analysis of run 17 had given 99 new
registers, 642 cone cells and 73 changed registers.

The timing pass (``flow/eco1_timing.tcl``) ran from 06:01::

  [INFO FLW-0974] eco1: new loads of 309 nets of release 1.0 behind a buffer each
  [INFO FLW-0951] eco1: 181980 cells of release 1.0 held, 1149 ECO cells free
  [INFO FLW-0958] eco1: 5 size steps on drivers over a slew or capacitance limit
  [INFO FLW-0953] eco1: 2 hold endpoints below 2.0 ps
  [INFO FLW-0956] eco1: 5 delay buffers at 2 endpoints
  [INFO FLW-0986] eco: 319 cells changed, 2174 cells around them
  [INFO FLW-0985] eco: 3423 nets to route again

It routed the 3,423 nets in one attempt with no violation, and its final
report and GDS ended at 07:09. The final report gave::

  worst slack max 4.95
  worst slack min 2.13
  tns max 0.00

The worst setup endpoint is ``u_pdec.u_row.decide_hold[355]/D``, a release
path of the row decoder, 2.6 ps below release 1.0's worst (7.57 ps). No
DRT-1231 stop occurred in either pass. Against release 1.0's final
database the ECO's layout has 1,156 more standard cells (fillers and taps
aside) and 321 fewer, counted by comparing instance names of the two
databases.

4 Views, sign-off and own checks
================================

The views were built from 07:09 to 07:28 UTC. The abstract came out equal
to the committed one, and the SS and FF models changed (Integration Notes,
section 12.2)::

  ABSTRACT CHECK PASS
  TIMING MODEL PASS: 482 figures compared; largest hold-side gap 251.8 ps on dec_valid (rise)
  TIMING MODEL PASS: 482 figures compared; largest hold-side gap 163.5 ps on dec_valid (rise)

The sign-off command ran from 07:29 to 08:30, with the own checks that do
not read its report beside it, and passed::

  PASS  frozen       7 of 7 items passed, 1029 s
  PASS  slack        39 of 39 items passed, 1259 s
  PASS  mutants      2 of 2 items passed, 1381 s
  PASS  gatesim      24 of 24 items passed, 2138 s
  PASS  drc          3 of 3 items passed, 3030 s
  PASS  ir           2 of 2 items passed, 3159 s
  PASS  routing      6 of 6 items passed, 3718 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS walleye_teq_eco1: 31 passed; not applicable: antenna, levels, faults

The mutant check's one control survivor is the one of run 17 (the clear
without its pending term), which the third faulty copy of ``make
eco1-units`` answers. The own checks passed::

  check_stack: PASS (no shape on M8, M9, V7, V8)
  pass  SLVT 29307 of 172519 standard cells, 16.99% (at most 25%), LVT 143212, RVT 0, other 0
  check_layout: PASS
  clock slew SS func: 64.4 ps at clock_repeater_11515230/A (limit 70.0), 0 of 25440 pins over: pass
  scan-shift: PASS, 8 chains
  scan-shift: PASS, 8 chains          (Icarus)
  four-state: PASS
  check_ir: PASS (worst 2.029 %)

``make signoff`` ended at 08:30 UTC with exit status 0, 6 hours 16 minutes
after the start. A second sign-off run with ``--release`` (``-j 4``,
lowest priority, its own output folder, from a clone of the tree with run
18's views and frozen table) was started at 07:33 beside the sign-off step
and passed at 09:23 UTC (its DRC check, queued behind the others at four jobs, ended last)::

  SIGNOFF PASS walleye_teq_eco1: 31 passed; not applicable: antenna, levels, faults

5 Against release 1.0 and run 16
================================

The figures of sign-off on the three layouts are listed below. Release
1.0's are those of run 13, and run 16 is release 1.1 before the mends. The
``dec_valid`` rows are from the OpenSTA sessions of section 1 (Integration
Notes, section 12.2).

=====================================  ==============  ==============  ==============
Figure                                 Release 1.0     Run 16          Run 18
=====================================  ==============  ==============  ==============
Setup at SS                            +7.6 ps         +7.6 ps         +4.95 ps
Hold at FF                             +2.1 ps         +2.1 ps         +2.1 ps
Port registers from the mean at SS     30.0 ps         29.8 ps         29.6 ps
Clock-pin slew at TT                   49.7 ps         49.7 ps         49.4 ps
Static drop, VDD and VSS               2.032%, 1.964%  2.029%, 1.962%  2.029%, 1.962%
Workload power                         176.16 mW       176.19 mW       176.25 mW
Synthesized cells                      159,254         159,756         160,262
Placed cells                           171,684         172,359         172,519
Cells added, removed, moved            n/a             896, 221, 0     1,156, 321, 0
Nets rerouted                          n/a             4,254           6,720
``dec_valid`` arrival, flat at SS      889.1 ps        not traced      908.1 ps
``dec_valid`` slack, flat at SS        46.6 ps         not traced      30.1 ps
=====================================  ==============  ==============  ==============

The plan's goals hold: 0 cells moved, 1,156 cells added against 1,300 and
6,720 nets rerouted against 39,000. The worst setup path of run 18 is
``u_ctrl.sphase[0]`` to ``u_pdec.u_row.decide_hold[355]/D`` at +4.95 ps,
between two registers of release 1.0, against +7.6 ps on release 1.0 and
run 16.

Its cause was traced after the run with ``scripts/trace_path.tcl`` (flat
timing at SS with the flow's final SDC and SPEF of each layout, from
``u_ctrl.sphase[0]/CLK`` to ``u_pdec.u_row.decide_hold[355]/D``). The
register ``u_ctrl.sphase[0]`` drives the new cones of the mends through the
timing pass's load buffer ``eco1_load_225859`` (BUFx2, feeding
``eco1__156797_`` and ``eco1__156885_``), a sixth load on its output. The
extra 1.5 fF slows the register and its slew slows the next buffer, and the
rerouted wire after that buffer carries 0.9 fF more. The capture clock
moved by 0.1 ps. The stages that changed are listed below.

===============================  =======================  =======================
Stage                            Release 1.0 (eco2)       Run 18
===============================  =======================  =======================
``u_ctrl.sphase[0]/QN`` load     5 pins, 14.85 fF         6 pins, 16.32 fF
``u_ctrl.sphase[0]/QN`` delay    80.43 ps, slew 61.0 ps   82.37 ps, slew 65.7 ps
``place14428/Y`` delay           38.77 ps, 27.83 fF       40.14 ps, 28.74 fF
``_154243_/Y`` delay             65.46 ps                 65.90 ps
Data arrival                     1,282.58 ps              1,286.48 ps
Slack                            +8.73 ps                 +4.95 ps
===============================  =======================  =======================

The path lost 3.8 ps, and release 1.0's worst sign-off path was another one
at +7.6 ps, so the gap between the two worst figures is 2.6 ps. The slack of
run 18 in this trace equals sign-off's.

The flat ``dec_valid`` trace of release 1.0 gives 46.6 ps where the one of
run 15's layout, in a session whose script was not kept, gave 48.8 ps. The
new sessions read only the SS libraries and the flow's final SDC, and both
columns above come from them.

``signoff run signoff/walleye_teq_eco1.toml -j 10 --record --out
build/signoff/eco1_record`` was run afterwards on the same build, from a
clone with run 18's views and frozen table (16:41 to 17:52 UTC)::

  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS walleye_teq_eco1: 30 passed; not applicable: antenna, levels, faults, record

``runs/signoff.csv`` now holds run 18's figures for ``walleye_teq_eco1``.

6 Not run
=========

- Release 1.1's views were not read into a parent design; the view checks
  of ``make views`` compare them with the block's own layout only.
