============================================================
Runs 8 to 10: Clean Runs, the Clock Repair's Stop and Resume
============================================================

1 What was run
==============

Run 8 is ``make signoff THREADS=14`` on a clean clone of ``f12f8a0`` with an
empty build folder, the first run of the whole target from nothing. It
built the layout to GDS in 1 h 37 min and ran the first three ECO passes,
and was stopped in the routing of the fourth, after 3 h, because its setup
and port-register misses rest on one cause in the clock-tree stage
(section 2), which the ECO does not reach. Its sign-off was not run.

Trial 8c takes run 8's placement (results up to ``3_place``, copied) through
the clock-tree stage and global route with the clock repair of ``257e7ed``,
in a variant of its own at four threads (``crfix``).

Run 9 is ``make signoff THREADS=14`` on a clean clone of ``6d3d328`` (the
repair's stop and the stage keys of ``895d94c``) with an empty build folder,
started at 20:57 UTC. Its state when this record was written is in
section 5.

The stage times of run 8 at fourteen threads, from the stage logs:

==========================  ==========
Stage                       Wall time
==========================  ==========
Synthesis                   2.7 min
Floorplan and grid          2.2 min
Global placement            16.1 min
Resize, detailed placement  5.1 min
Clock tree                  13.4 min
Global route                24.6 min
Detailed route              23.4 min
Final report                8.3 min
ECO pass ``eco_clock``      20.3 min
ECO pass ``eco_clock2``     20.0 min
ECO pass ``eco``            24.6 min
==========================  ==========

No ECO pass of run 8 stopped on a pin access error (DRT-1231); each routed
in one attempt. At eight threads run 7's detailed route took 47 min and its
global route 31.5 min.

2 Cause
=======

After detailed routing run 8 missed setup by 39.8 ps at SS (run 7: 5.1 ps),
on a path from the scan-phase register of the controller::

  Startpoint: u_ctrl.sphase[0]
  Endpoint: u_pdec.u_row.g_extrinsic.u_out.delay_hard[2]
                                -39.83   slack (VIOLATED)

and its global route had left the enable of the row clock gate of the
product decoder at -35.6 ps (run 7: met)::

  Startpoint: u_ctrl.sphase[2]
  Endpoint: u_pdec.u_row_gate.u_icg
          (rising clock gating-check end-point clocked by clk_core)
                                -35.62   slack (VIOLATED)

The launch clock of the controller came late. ``u_ctrl`` sits on the free
register tree, which the tree builder balances against the gated trees,
and in run 8 seven ``BUFx16f`` clock repeaters in a row lay on its branch::

  0.81  583.29 ^ clock_repeater_25515370/A (BUFx16f_ASAP7_75t_L)
  ...
  1.14  705.75 ^ clkbuf_leaf_2_clk_core_regs/A (BUFx12_ASAP7_75t_L)
  1.46  737.13 ^ u_ctrl.sphase[2]/CLK (SDFHx4_ASAP7_75t_SL)

They come from the clock-net repair of the tree stage (step 4 of section 9.1
of the plan). It ran all sixteen of its rounds, and from the third round on
the same eight or nine nets stayed over 60 ps::

  [INFO FLW-0936] cts: clock repair round 2, 8 nets over 60 ps
  [INFO FLW-0936] cts: clock repair round 3, 8 nets over 60 ps
  ...
  [INFO FLW-0936] cts: clock repair round 15, 9 nets over 60 ps
  [INFO FLW-0937] cts: clock repair added 275 buffers and resized 64 drivers

Each round puts a repeater halfway to a compact group of loads, so a net
that stays slow for another reason grows a chain, and the chain adds its
delay to everything below it. Run 7's repair had stopped after six rounds,
the last three with eight nets over, because its last round changed
nothing. At the clock-tree stage ``u_ctrl.sphase[2]``
saw its clock at 737.0 ps in run 8 against 622.2 ps in run 7, and the
enable of the row gate had -3.6 ps there against +12.3 ps.

The same late branch carries port registers, and the routed tree of run 8
left 40 of the 320 port registers of ``clk_core`` more than 47.2 ps from the
mean arrival (-34.2 to +68.6 ps). The ECO's clock passes moved 32 and then
106 of them to earlier clock nets, and 46 were still over before the timing
pass, 49 before the last pass.

3 Fix
=====

The repair stops at the first round that leaves as many nets over the limit
as the round before, and names the nets it leaves (``257e7ed``). The ECO's
clock passes judge those nets on the extraction, as before.

==================================  ========================  ========================  ========================
Figure                              Run 7 (8 threads)         Run 8 (``f12f8a0``)       Trial 8c (``257e7ed``)
==================================  ========================  ========================  ========================
Clock repair rounds, nets left      6, 8 over                 16, 9 over                3, 8 over (61 to 83 ps)
Buffers added, drivers resized      249, 27                   275, 64                   248, 33
``u_ctrl.sphase[2]`` clock at CTS   622.2 ps                  737.0 ps                  626.3 ps
Row gate enable at CTS              +12.3 ps                  -3.6 ps                   +8.3 ps
Port registers after the tree       -26.0 to +31.8, 0 over    -29.3 to +47.1, 0 over    -29.2 to +47.2, 3 over
Setup after the tree stage          +5.0 ps                   -3.3 ps                   +4.9 ps
Setup, hold after global route      +4.6, +10.6 ps            -35.6, -0.8 ps            +5.1, +13.3 ps
Setup TNS after global route        0                         -4,529 ps                 0
Setup, hold after detailed route    -5.1, -16.1 ps            -39.8, -11.2 ps           not routed
Setup in the ECO's timing pass      +10.1 ps, none repaired   -49.4 to -9.5 ps          not routed
==================================  ========================  ========================  ========================

Run 7 counted 306 port registers at the tree stage, before the scan chain
heads joined the list (``6784b13``); runs 8 and 8c count 320. The slacks
are the flow's at SS (setup) and FF (hold), with placement parasitics at the
tree stage and global-route parasitics after global route. The figure of
run 8's timing pass are the pass's own on the extraction of the second
clock pass, before and after its sizing (70 cells, no buffers), before its
new cells were routed; run 7's pass found no setup path under its 5 ps
margin. The clock-gate slacks at the tree
stage come from a session of their own on each tree database
(``report_checks`` to each ``ENA`` pin with placement parasitics).

4 Stage keys
============

Run 8 also showed that a clean run takes about five hours at fourteen
threads, more than one working session leaves after the work that it
checks. From ``895d94c`` every stage of ``flow/stages.toml`` records, when it
finishes, a key of the content of its inputs, the thread count and the
dont-use list (``scripts/stamps.py``), and the ECO passes are file targets.
In a fresh checkout the flow dates the results of each stage whose key
still matches after the checkout, so that make resumes at the first stage
whose inputs changed in content. ``make stamps-test`` runs the keys on a toy
build of two stages: a kept build is up to date after a fresh checkout, a
changed input rebuilds its stage and those after it, and a result written
again after its key was recorded is built again. The test failed as it
should with the dating step taken out of the script (two of its checks) and
with the key compared without the size and date of the result (one).

Run 9 records the keys as it goes. With its first five stages finished, a
fresh clone of ``3a24e7b`` (which changes no stage input of ``6d3d328``)
read them (``stamps.py status``, which changes nothing): synthesis,
floorplan, placement, clock tree and global route matched, the stages not
yet finished had no key, and with eight threads instead of fourteen every
key read as changed. A first trial of the dating on run 7's results in this
machine's build folder found ORFS's ``clock_period.txt`` outside the
table, which made ORFS take synthesis as out of date; it and two more such
files (``mem.json``, ``route.guide``) are listed in the committed table.
That trial showed synthesis and the four ECO passes up to date after a
dated checkout, but not the later flow stages, because the old dates in
run 7's folder were already out of order from partial reruns. The resume
of a whole clean run has not been tried yet.

5 Run 9
=======

Run 9 started at 20:57 UTC on ``6d3d328``. Its placement, clock tree and
global route gave the figures of trial 8c again (setup +4.9 ps after the
tree stage, +5.1 ps and hold +13.3 ps after global route), and it reached
GDS in 1 h 37 min. The flow's final report on its routed layout, before
the ECO::

  worst slack max -16.56
  worst slack min -1.14
  tns max -70.32

The worst setup path no longer starts on the free register tree. It runs
from ``u_pdec.row_beta[2]`` through a ``BUFx3`` that drives 33 fF, whose far
load sees a 198 ps edge after 62 ps of wire, to
``u_pdec.u_row.g_extrinsic.u_out.bank_wdata[444]``; such a path is what the
ECO's timing pass sizes (run 7 went from -5.1 to +10.5 ps there).

The routed tree left 35 of the 320 port registers of ``clk_core`` over
47.2 ps from the mean (-29.1 to +54.4 ps), and the first clock pass moved
15 of them, leaving 23 over::

  [INFO FLW-0933] eco: routed tree, 320 port registers -29.1 to 54.4 ps around the mean of 492.3 ps, 35 over 47.2 ps
  [INFO FLW-0992] eco: 15 late port registers on earlier clock nets
  [INFO FLW-0933] eco: after the moves, 320 port registers -29.1 to 53.6 ps around the mean of 492.3 ps, 23 over 47.2 ps

All 23 are registers of the output packer (``dec_data``, ``dec_valid``,
``dec_sof``, ``dec_last``, ``count``, ``read_ptr``, ``write_ptr``) on three
leaf nets of the free register tree (``clknet_leaf_15``, ``_16`` and
``_17_clk_core_regs``, 12 or 13 loads each) at +50.6 to +54.4 ps. A session
of its own on the routed layout found one net of the right arrival
(+19.5 ps) within 7 to 30 um of them and two more (-13.4 and +27.9 ps) at
41 to 65 um, but the pass gives each net at most four new loads and looks
no further than 60 um, so it moves single registers where the whole leaf
is late. At the tree stage these registers were already at the edge
(-29.2 to +47.2 ps, 3 over), against the stage's 30 ps aim.

From ``1d82b24`` the clock pass first moves the buffer of such a leaf as a
whole, as the tree stage does, to the nearest earlier clock net of its own
gate within 70 um. A dry run of the new pass on run 9's routed layout and
extraction (``ECO_DRY_RUN``, which stops after the moves) moved four leaf
buffers and no single register::

  [INFO FLW-0933] eco: routed tree, 320 port registers -29.1 to 54.4 ps around the mean of 492.3 ps, 35 over 47.2 ps
  [INFO FLW-0943] eco: 4 leaf buffers of late port registers on earlier clock nets
  [INFO FLW-0933] eco: after the moves, 320 port registers -28.9 to 34.9 ps around the mean of 492.2 ps, 0 over 47.2 ps

These arrivals keep the extracted wires of the nets before the moves, so
the routed figure comes from the next run of the pass. The dry run does
not name the nets it chose; a listing of the nets on the same layout
found, for each of the three packer leaves, the nearest one in the window
on a delay-buffer chain of the ungated tree (``delaynet_15_clk_core``, 52
to 63 um away), and for the fourth leaf, which clocks three sample-buffer
port registers at +35.4 to +38.2 ps, a net of its own gate 53 um away. A
leaf move also makes the other registers of the leaf earlier and loads the
net it joins; the second clock pass and the timing pass judge both on the
extraction. Run 9 itself runs the pass as it was at
``6d3d328``. Its stage keys hold the ECO scripts, so a resume of its build
at ``1d82b24`` keeps its flow stages and runs the four ECO passes again.

The first routing attempt of the first clock pass stopped on a pin access
error (DRT-1231) at ``u_det.u_win[2].u_win.g_acquire.u_acquire_stream.slot[1][4]/SI``
and the second on ``u_det.u_win[0].u_win.u_backward_apriori.slot[1][4]/SE``,
the pin that stopped the same pass on run 7; the third attempt routed with
no marker, and the pass took 47 min. The routed result of the first pass
still had 23 port registers over (-34.1 to +63.5 ps), and the second pass
moved 99 single registers and left 19 over (+63.4 ps at the latest)::

  [INFO FLW-0933] eco: routed tree, 320 port registers -34.1 to 63.5 ps around the mean of 497.2 ps, 23 over 47.2 ps
  [INFO FLW-0992] eco: 99 late port registers on earlier clock nets
  [INFO FLW-0933] eco: after the moves, 320 port registers -33.9 to 63.4 ps around the mean of 497.0 ps, 19 over 47.2 ps

Run 9 was stopped there, in the routing of its second clock pass, since
its clock passes could not bring the port registers in and the pass that
can was committed.

6 Run 10: run 9 resumed
=======================

Run 10 is ``make signoff THREADS=14`` in a fresh clone of ``8db9467`` whose
build folder is run 9's. The flow stages' keys matched, so the seven flow
stages were kept, each with "Nothing to be done", and the four ECO passes,
whose scripts changed, run again from the routed layout of run 9::

  stamps: finish     kept
  stamps: eco_clock  to build
  make[2]: Nothing to be done for 'route'.

A first resume at ``f29b354`` showed that ORFS merges the GDS again
whenever the finish stage is asked for (a check target of its GDS rule
always runs), which dated the GDS anew and would have made every later
resume run the ECO again; the first ECO pass now follows the flow's
database (``8db9467``), and that resume was stopped and started again at
``8db9467``. Its layout is the clean layout of run 9 through the flow
stages, since both commits give the same stage keys as ``6d3d328``.
Run 10 started at 23:37 UTC. The end of its working session stopped it at
00:08 UTC in the second routing attempt of its first ECO pass, after one
DRT-1231 stop on the pin of run 9's first attempt. Run 11 resumed it in the
next session (record ``r11_eco_estimate.rst``).
