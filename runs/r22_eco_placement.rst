===============================================
Run 22: Placement and Fan-out of the Mended ECO
===============================================

1 What was run
==============

``make signoff`` at ``3249285`` laid out the three mends of the register
crossings and failed on four checks of the ECO's configuration::

  walleye_teq_eco1:crossings:unlisted/func: 1 crossings with no [[crossing]] entry:
      u_ctrl.snap_valid (clk_core) to u_regs.snap_valid_sampled (clk_reg)
  walleye_teq_eco1:electrical:slew/func/SS: 544 pins over; worst eco1__270897_/B 1.056 ns (at most 0.32)
  walleye_teq_eco1:slack:setup/func/SS: -0.16747 ns (at least 0), u_ctrl.snap_ack/QN to
      u_ctrl.snap_bus[84]/D; 66 of 40957 endpoints miss, by 3.474 ns in all
  walleye_teq_eco1:record:setup_slack_ns: -0.16747, recorded as 0.004951 (within 0.0189)

The electrical check also failed at TT and FF (486 and 484 pins), and the
record's wire length (1.2259e6 against 1.1486e6 um) and excepted endpoints
(606 against 602) moved with the layout.

Run 22 is ``make eco THREADS=14`` in a fresh clone of ``3249285`` with an
empty build folder on a new machine, started at 06:53 UTC, to rebuild
release 1.0's layout for the ECO. Dry runs of the ECO's first pass and of
its timing pass were made beside it on copies of the run's databases, and
a script then moves the clone to the fixes and runs ``make eco1-views``
and ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` there.

2 The crossing
==============

``u_regs.snap_valid_sampled`` took ``snap_valid`` at every ``clk_reg`` edge
with no enable. It is no synchronizer, and a qualified crossing needs an
enable that follows from a listed synchronizer, so no scheme of the
crossing check fits it. In ``be9954c`` the flop loads only while a request
is pending (``snap_req`` differs from the synchronized acknowledge). It
still takes the edge at which the synchronized acknowledge arrives, one
edge before the status registers copy, and holds after that, so every copy
sees the same flag as before. The crossing is listed as qualified.

On the new patch ``make eco1-units`` and ``make eco1-handshake`` pass, and
the ECO configuration's bench, coverage and mutant checks pass (16 of 16
runs, mutants with the one known control survivor of the clear's pending
term). The crossing check on the netlist of a dry run of the first pass
(section 3) passes::

  PASS  crossings    7 of 7 items passed, 107 s

3 Slew and setup
================

``flow/eco1.tcl`` placed each new gate at the mean of every other pin of
its new nets. The mended patch gives the 130 snapshot bus flops and the
status registers new load enables, new nets of over 130 pins, which
outweigh the one or two pins that tie each multiplexer to its own flop.
The cone gates gathered away from their registers, and the detours of
their wires gave the slew and setup misses.

Dry runs (``ECO1_DRY_RUN``) of the first pass on run 22's global-route
database (``5_1_grt``) measured the placement, and the timing pass's slew
repair was run after it with placement parasitics. Before is ``3249285``'s
``flow/eco1.tcl``, after is ``4e87679``'s.

=========================================  ============  ============
Figure (dry run on ``5_1_grt``)            Before        After
=========================================  ============  ============
Wire of the ECO cells' nets (HPWL)         101,341 um    13,635 um
Nets of ECO cells over 100 um              583           4
Pins over a slew or capacitance limit      1,392         817
``snap_ack`` to ``snap_bus`` setup slack   280 ps        563 ps
=========================================  ============  ============

The pins over the limit are those before the timing pass. With the fixes,
the timing pass puts the new loads of 531 release nets behind their
buffers, cuts 12 nets of ECO cells into groups with 78 buffers, and leaves
no pin over a limit, with no size step::

  [INFO FLW-0974] eco1: new loads of 531 nets of release 1.0 behind a buffer each
  [INFO FLW-0979] eco1: 12 nets of ECO cells split into groups by 78 buffers
  [INFO FLW-0951] eco1: 181417 cells of release 1.0 held, 1946 ECO cells free
  [INFO FLW-0958] eco1: 0 size steps on drivers over a slew or capacitance limit

A second timing pass on that result found nothing to do (0 load buffers,
0 groups, 1,946 ECO cells free), so the cell list that the first pass
writes carries over. Placement parasitics do not show detours, and the
old placement also came to no pin over a limit on them after the timing
pass's repair, so these figures judge the placement and the repair's
logic, not the routed slews.

The fixes of ``4e87679``:

- A net with more than 32 loads is no anchor of the placement, new or of
  release 1.0. A gate that has no other net is placed by all of its nets.
- The timing pass cuts every net that an ECO cell drives into groups of at
  most 16 pins within 60 um, each group of two or more behind a buffer at
  its centre, level by level.
- The timing pass runs twice (``eco1_timing`` and ``eco1_timing2``), as
  release 1.0's does, because the first judges its new nets without wires.

4 Release 1.0's layout
======================

Every stage gave the database of runs 17, 18 and 21 by its leading hash
(``5_2_route`` fe6acd37126c65d26ee3, ``eco_clock`` 9e3a0d6d6fcbd9d5abd8,
``eco2`` 9c583441af8a4f3d2e2e), and the flow's final report had the figures
of runs 9 to 21 (setup -16.56 ps, TNS -70.32 ps, hold -1.14 ps). The
``eco_clock`` pass stopped twice on DRT-1231 as before. ``make eco`` ended
at 11:32 UTC, 4 hours 39 minutes after the start, with a CI run of
``be107a2`` beside it from 09:21 to 09:57 UTC (``11 passed, 0 failed``).

5 The ECO of the mended patch
=============================

The clone was moved to ``be107a2`` (the fixes of ``be9954c`` and
``4e87679``) and ran ``make eco1-views THREADS=14`` from 11:32 to 13:01
UTC. The first pass routed to no violation::

  [INFO FLW-0965] eco1: 1337 cells and 101 registers created
  [INFO FLW-0966] eco1: 774 dead cells removed
  [INFO FLW-0986] eco: 1337 cells changed, 2233 cells around them
  [INFO FLW-0985] eco: 4232 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

The first timing pass left no driver over a limit (run 21: 491 size steps
and 116 drivers of release 1.0 left), and routed to no violation::

  [INFO FLW-0974] eco1: new loads of 531 nets of release 1.0 behind a buffer each
  [INFO FLW-0979] eco1: 12 nets of ECO cells split into groups by 78 buffers
  [INFO FLW-0951] eco1: 181527 cells of release 1.0 held, 1946 ECO cells free
  [INFO FLW-0958] eco1: 1 size steps on drivers over a slew or capacitance limit
  [INFO FLW-0956] eco1: 8 delay buffers at 3 endpoints

The second timing pass found nothing to change (0 load buffers, 0 groups,
0 size steps, 0 hold endpoints, 1,954 ECO cells free), and its final report
gave::

  worst slack max 5.67
  worst slack min 2.14
  tns max 0.00

=========================  =============================  =============================
Figure                     ``3249285`` (run 21's layout)  Run 22
=========================  =============================  =============================
Cells and registers added  1,222 and 101                  1,337 and 101
Nets routed by first pass  9,530                          4,232
Size steps, drivers left   491, 116                       1, 0
Flow setup, hold at SS     not reached                    +5.67 ps, +2.14 ps
=========================  =============================  =============================

The views and the frozen table were generated from this layout and are
committed (``23463f1``). ``make signoff THREADS=14 SIGNOFF_FLAGS=--release``
started at 13:01 UTC on it.

6 Sign-off of make signoff
==========================

The sign-off of ``make signoff`` ran from 13:01 to 13:37 UTC and ended
with SIGNOFF FAIL on three checks, 28 passed::

  FAIL  electrical   13 of 14 items passed, 812 s
        fail pending/*: nothing fails under the pending row walleye_teq_eco1:electrical:*: remove the row
  FAIL  slack        39 of 40 items passed, 821 s
        fail pending/setup/func/SS: nothing fails under the pending row walleye_teq_eco1:slack:setup/func/SS: remove the row
  FAIL  record       15 of 16 items passed, 0 s
        fail excepted_endpoints: 606, recorded as 602 (within 0.02)
  figures: setup_slack_ns=0.005666 hold_slack_ns=0.002138 wire_length_um=1.1308e+06 power_mw=176.19

Crossings, frozen, goals, gatesim, equivalence, DRC, LVS, routing and IR
passed. The two pending rows of slew and setup were removed (``444210c``),
and the record row was narrowed to the excepted endpoints. The record
compared with run 18's figures, taken on the layout without the mends, so
it had to be written again on this layout (section 7). Which four
endpoints came under the exceptions was not traced.

The seven own checks of the same ``make signoff`` ran beside the sign-off
command and all passed; their logs were read after the run::

  check_stack: PASS (no shape on M8, M9, V7, V8)
  pass  SLVT 29302 of 172864 standard cells, 16.95% (at most 25%), LVT 143562, RVT 0, other 0
  check_layout: PASS
  clock slew SS func: 64.4 ps at clock_repeater_11515230/A (limit 70.0), 0 of 25442 pins over: pass
  scan-shift: PASS, 8 chains
  scan-shift: PASS, 8 chains
  four-state: PASS
  check_ir: PASS (worst 2.030 %)

The two scan shift lines are those of Verilator and of Icarus; both
measured chains of 2,781, 2,781, 2,781, 2,781, 2,764, 2,764, 2,764 and 205
flops, each as listed. The clock slew was 59.0 ps at TT and 57.0 ps at
FF, and the same in the shift mode. The view checks of ``make eco1-views`` passed: ABSTRACT CHECK PASS,
and TIMING MODEL PASS at SS and at FF with 482 figures each.

7 Record and release runs
=========================

With the pending rows gone (``signoff/pending`` empty), ``signoff run
signoff/walleye_teq_eco1.toml -j 14 --record --out build/signoff/eco1_rec``
ran on run 22's build at ``444210c``, from 15:40 to 16:14 UTC::

  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_frame_cycles=2048 synth_cells=1.5976e+05 die_area_um2=79967 core_area_um2=76930
      cell_area_um2=22578 wire_length_um=1.1308e+06 power_mw=176.19 period_ns=0.943
      setup_slack_ns=0.005666 hold_slack_ns=0.002138 timed_endpoints=82037 exceptions=8
      excepted_endpoints=606 max_delays_ns=0.943
  SIGNOFF PASS walleye_teq_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every check passed with the figures of section 6, slack and electrical
included (setup +5.666 ps at SS, hold +2.138 ps at FF, worst slew 304.6 ps
at SS, no pin over a limit). ``runs/signoff.csv`` now holds run 22's
figures for ``walleye_teq_eco1``. ``signoff run
signoff/walleye_teq_eco1.toml -j 14 --release --out
build/signoff/eco1_release`` then ran on the same build from 16:14 to
16:50 UTC::

  PASS  slack        39 of 39 items passed, 804 s
  PASS  electrical   13 of 13 items passed, 794 s
  PASS  crossings    7 of 7 items passed, 946 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS walleye_teq_eco1: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of the ``--record`` run.

8 Traces after the run
======================

The worst setup path is again ``u_ctrl.sphase[0]`` to
``u_pdec.u_row.decide_hold[355]/D``, a path of release 1.0, as in run 18.
``scripts/trace_path.tcl`` (OpenROAD, one session per layout, the SS
libraries, the flow's final SDC and SPEF) from ``u_ctrl.sphase[0]/CLK``
gave on release 1.0's last ECO pass (``eco2``) and on run 22's ECO
(``eco1_timing2``):

===============================  =======================  =======================
Stage                            Release 1.0 (eco2)       Run 22
===============================  =======================  =======================
``u_ctrl.sphase[0]/QN`` load     5 pins, 14.85 fF         6 pins, 15.63 fF
``u_ctrl.sphase[0]/QN`` delay    80.43 ps, slew 61.0 ps   81.68 ps, slew 63.2 ps
``place14428/Y`` delay           38.77 ps, 27.83 fF       39.73 ps, 28.66 fF
``_154243_/Y`` delay             65.46 ps                 65.66 ps
Data arrival                     1,282.58 ps              1,285.76 ps
Slack                            +8.73 ps                 +5.67 ps
===============================  =======================  =======================

The sixth load is the timing pass's load buffer ``eco1_load_425861``
(BUFx2), which feeds the mends' cones. The capture clock moved by 0.1 ps,
and the slack in this trace equals sign-off's.

The latest ``dec_valid`` path at SS, in the same kind of session with
``report_checks -to [get_ports dec_valid]`` (a scratch script, not
committed, whose library and layout reading is that of
``scripts/trace_path.tcl``), starts at ``u_core_reset.stage2`` on both
layouts: arrival 889.06 ps and slack +46.58 ps on release 1.0, 906.49 ps
and +29.62 ps on run 22. The leaf clock buffer ``clkbuf_leaf_28_clk_core_regs``
drives 17 sinks and 15.49 fF (13 and 12.66 fF before), and the reset gate's
buffer ``_256846_`` (AO21x2) four loads and 9.23 fF (three and 6.13 fF).
Integration Notes, section 12.2, gives the breakdown.
