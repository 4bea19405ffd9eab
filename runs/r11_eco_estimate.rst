===================================================================
Runs 11 and 12: the Resumed Clean Run and the Clock Pass's Estimate
===================================================================

1 What was run
==============

Run 10 (``make signoff THREADS=14`` in a fresh clone of ``8db9467`` on run
9's kept build, record ``r08_clean_runs.rst``) was stopped by the end of its
working session in the second routing attempt of its first ECO pass, at
00:08 UTC. Its finished stages kept their keys; the ECO pass had none yet.

Run 11 is ``make signoff THREADS=14`` in a fresh clone of ``5ae448d``, which
changes no stage input of ``8db9467``, on the same build folder. The stage
keys kept the seven flow stages of run 9 (a clean run from an empty build
folder at ``6d3d328``), and the four ECO passes, the views, sign-off and the
own checks ran::

  stamps: finish     kept
  stamps: eco_clock  to build
  make[2]: Nothing to be done for 'route'.

==========================  ===========  ================================
Stage                       Wall time    Routing attempts
==========================  ===========  ================================
ECO pass ``eco_clock``      52.2 min     3 (two DRT-1231 stops)
ECO pass ``eco_clock2``     25.4 min     1
ECO pass ``eco``            28.4 min     1
ECO pass ``eco2``           32.0 min     1
sign-off (``-j 14``)        33.6 min     n/a
==========================  ===========  ================================

The two stops of the first pass were on the pins of run 9's first pass,
``u_det.u_win[2].u_win.g_acquire.u_acquire_stream.slot[1][4]/SI`` and
``u_det.u_win[0].u_win.u_backward_apriori.slot[1][4]/SE``: they repeat
exactly at fourteen threads on this routed layout. Sign-off ran with run 12
beside it from 02:57 UTC, at a lower priority.

2 Verdict
=========

Sign-off (``signoff run signoff/walleye_teq.toml -j 14 -D variant=eco2 --out
build/signoff/full``) failed on one item::

  FAIL  clocks       15 of 16 items passed, 1339 s
        fail port_skew/func/SS/clk_core: 0.051761 ns (at most 0.04715),
        u_sbuf.g_entry[0].data[58]/CLK at 0.5174, mean 0.4656;
        17 of 320 port registers over
  figures: ... power_mw=176.18 period_ns=0.943 setup_slack_ns=0.005998
  hold_slack_ns=0.001892 ...
  SIGNOFF FAIL walleye_teq (not signed off): 28 passed; failed: clocks;
  not applicable: lock, frozen, antenna, levels, faults

Every other item passed: setup +6.0 ps and hold +1.9 ps (worst of every
mode and corner), DRC, LVS, routing, IR, electrical, the rtl check, gate
level, bench, coverage and mutants, and the record against
``runs/signoff.csv``. The lock item was not applicable because the clone
had no copy of the locked limits beside it; the committed limits were
read. The own checks: ``make check-stack`` and ``make check-layout`` (SLVT
17.04%) passed, ``make check-ir`` passed (VDD 2.031%, VSS 1.964%), and
``make check-clock-slew`` passed at SS, TT and FF in both modes, with the
worst pin at 68.3 ps at SS against 70 ps (the input of
``clock_repeater_14215257``, see section 3).

3 Cause
=======

The port-register figures of the flow's passes (at SS, ps from the mean of
all ``clk_core`` registers; after the moves as the pass judged them, before
routing)::

  routed layout of run 9          -29.1 to +54.4, 35 over 47.2
  pass 1 after its moves          -28.9 to +34.9, 0 over
  pass 1 routed                   -34.5 to +46.3, 0 over
  pass 2 after its moves          -41.7 to +35.1, 0 over
  pass 2 routed                   -34.5 to +53.2, 21 over
  timing pass 1 routed (eco)      -33.2 to +55.5, 21 over
  sign-off on eco2                 +51.8 at the latest, 17 over

Both routed misses were read from the clock paths of the sample-buffer
entries, which hold 192 of the 320 port registers, on the extraction of
each layout (a session of its own per layout, arrivals at SS):

- Pass 1 split ``delaynet_67_clk_core`` (63.3 ps at SS, an ``ICGx2`` and two
  ``BUFx12`` loads), a net of the tree builder's delay buffers above the
  three entry gates, with a new ``BUFx12``. Everything below it came 24 ps
  later (the input of ``delaybuf_65_clk_core`` from -241.6 to -222.4 ps
  from the mean, with the mean 4.9 ps later), and the entries' port
  registers moved from -14.7 to +38.2 ps to -3.8 to +46.3 ps. The pass had
  judged its moves before its splits, so it did not see this.
- Pass 2 moved four leaf buffers of each entry to the root net of the
  entry's gate (``clknet_0_u_sbuf.g_entry[k].entry_gclk``). The root nets
  came 4 to 8 ps later with the new loads, and the nets that the moved
  buffers left were routed again, so the other leaves of the gates saw
  their clock 8 to 18 ps later (for example ``clock_repeater_15815273``
  from +2.5 to +18.8 ps), and 21 of their registers ended up to 53.2 ps
  after the mean. The pass judged each move by the earliest arrival of its
  new net as extracted, without the new load or wire on that net.

The timing passes do not touch clock nets, but their rerouting of the
nets around changed cells moved the latest register by 2.3 ps.

4 Fix
=====

``d6a30ae`` changes the clock pass:

- The pass repairs slew first and then judges the port registers, so the
  delay of its new buffers counts.
- Arrivals are the extracted ones plus the change of the placement
  estimate of all nets between the start of the pass and now. A new
  buffer's delay, a new load and its wire on a net, and the effect on that
  net's other loads are in the estimate, which the extraction, with no
  wires for the changed nets, does not have.
- A net with port registers below it that are later than the mean gets
  the stronger driver wherever one exists, since a split adds a buffer's
  delay to all of them, and a net whose loads are all clock buffers is
  left up to 66 ps (the SDC's 70 ps on clock paths less 4 ps), since the
  60 ps aim is for the register clock pins at the typical corner.
- After the moves the estimate is taken again, and the moves onto a net
  are undone when a port register below that net's driver ends more than
  37 ps after the mean and more than 2 ps later than before the moves.

A first form of the fix refused every net with a port register more than
15 ps after the mean below it as a new clock net and gave a leaf buffer a
net of its own. Its dry run on run 9's routed layout left 31 port
registers over 47.2 ps: every clock net of the output packer's and the
sample buffer's trees has such registers below it, so no late leaf found a
net. It was not committed.

Dry runs (``ECO_DRY_RUN``, which stops after the moves) of ``d6a30ae``::

  run 9's routed layout, the input of pass 1
    routed tree, -29.1 to 54.4 ps, 35 over 47.2 ps
    3 clock nets of buffer loads between 60 and 66 ps left as they are
    28 clock nets over 60 ps, 44 buffers added, 3 drivers resized
      (2 above late port registers)
    after the clock-net repair, -28.2 to 55.3 ps, 35 over
    3 leaf buffers moved, 0 single registers, 0 of 3 moves undone
    after the moves, -28.2 to 34.9 ps, 0 over 47.2 ps

  run 11's first pass routed, the input of its second pass
    routed tree, -34.5 to 46.3 ps, 0 over 47.2 ps
    15 leaf buffers and 9 registers moved, 19 of 24 moves undone
    after the moves, -34.5 to 46.3 ps, 0 over 47.2 ps

On the first, ``delaybuf_67_clk_core`` became a ``BUFx16f`` instead of
getting a split, and the entries kept their arrivals. On the second, the
undo step refused the moves that run 11's second pass routed into 21 misses.

5 Run 12
========

Run 12 is ``make signoff THREADS=14`` in a fresh clone of ``d6a30ae`` on a
copy of run 9's flow stages (copied with their dates, so the keys kept
them), started at 02:57 UTC. Its first 30 minutes shared the machine with
run 11's sign-off at a lower priority, and its first pass with a CI run.

==========================  ===========  ===============  ===========================
Stage                       Wall time    Attempts         Port registers, routed
==========================  ===========  ===============  ===========================
ECO pass ``eco_clock``      70.1 min     3 (two stops)    -29.5 to +36.1 ps, 0 over
ECO pass ``eco_clock2``     26.8 min     1                -29.5 to +32.6 ps, 0 over
ECO pass ``eco``            25.9 min     1                -29.6 to +32.1 ps, 0 over
==========================  ===========  ===============  ===========================

The first pass judged -28.2 to +34.9 ps after its moves, as its dry run had,
and routed to +36.1 ps; the second judged +32.2 ps and routed to +32.6 ps.
The routing attempts of the first pass stopped on the same two DRT-1231 pins
as runs 9 and 11. The timing pass found 17 setup endpoints below its 5 ps
margin (-6.4 ps at worst) and sized five cells (+6.3 ps on its estimate),
and put 41 delay buffers at 30 hold endpoints; its second pass found no
setup endpoint below the margin and 3 hold endpoints.

==========================  ===========  ===============  ===========================
Stage                       Wall time    Attempts         Port registers, routed
==========================  ===========  ===============  ===========================
ECO pass ``eco2``           33.3 min     1                see the verdict
sign-off (``-j 14``)        27.4 min     n/a              n/a
==========================  ===========  ===============  ===========================

The flow's final report on the layout of ``eco2`` gave setup +7.6 ps and
hold -0.25 ps at one endpoint (its own corner set, which sign-off does not
repeat; on run 11 it gave -1.08 ps where sign-off found +1.9 ps). Sign-off
(``signoff run signoff/walleye_teq.toml -j 14 -D variant=eco2 --out
build/signoff/full``), with the locked limits beside the clone::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  clocks       16 of 16 items passed, 1175 s
  PASS  routing      6 of 6 items passed, 1641 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=176.16 period_ns=0.943 setup_slack_ns=0.007569
  hold_slack_ns=0.002133 ...
  SIGNOFF PASS walleye_teq: 30 passed; not applicable: frozen, antenna,
  levels, faults

==================================  ======================  ======================
Figure                              Run 11 (``5ae448d``)    Run 12 (``d6a30ae``)
==================================  ======================  ======================
Port registers from the mean, SS    51.8 ps, 17 over        30.0 ps, none over
Port registers, TT and FF           41.5 ps, 35.8 ps        25.6 ps, 23.9 ps
Setup at SS                         +6.0 ps                 +7.6 ps
Hold at FF, TT, SS                  +1.9, +8.0, +17.8       +2.1, +9.3, +19.6
Clock-pin slew at TT                49.1 ps                 49.7 ps
Slew at SS                          302.6 ps, none over     304.3 ps, none over
Static drop VDD, VSS                2.031%, 1.964%          2.032%, 1.964%
Power                               176.18 mW               176.16 mW
==================================  ======================  ======================

The committed LEF abstract and Liberty models are run 12's (``make views``
rebuilt the abstract unchanged). The own checks of run 12's ``make
signoff`` passed: ``make check-stack``, ``make check-layout`` (SLVT 29,255
of 171,684 cells, 17.04%), ``make check-ir`` (2.032%), ``make
check-clock-slew`` (64.4 ps at SS, 59.0 ps at TT, 57.0 ps at FF at the worst
of 25,341 pins, against 70 ps), ``make scan-shift`` (8 chains) and ``make
four-state``, and ``make signoff`` ended without an error at 06:18 UTC.
Its ``make signoff`` predates ``9e4bb27`` and did not run the four-state
scan shift, which passed on run 11's layout.

6 Record and release on run 12's layout
=======================================

With the figures settled, sign-off was run twice more on run 12's kept build
in a fresh clone of ``080f6e9`` with the locked limits beside it, each at
six threads beside another run. First with ``--record`` (``--out
build/signoff/record``, 06:45 to 07:20 UTC), which wrote the figures into
``runs/signoff.csv`` (committed in ``14c2020``)::

  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS walleye_teq: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

Then with ``--release`` (``--out build/signoff/release``, 07:24 to 08:06
UTC), on the new record::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=176.16 period_ns=0.943 setup_slack_ns=0.007569
  hold_slack_ns=0.002133 ...
  SIGNOFF PASS walleye_teq: 30 passed; not applicable: frozen, antenna,
  levels, faults

Its report gives ``release: true`` and no check left out.
