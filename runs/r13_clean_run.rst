====================================
Run 13: the Clean Run of Release 1.0
====================================

1 What was run
==============

Run 13 is ``make signoff THREADS=14`` in a fresh clone of ``080f6e9`` with
an empty build folder (a link to an empty folder under ``/var/cache``) and
the locked limits beside the clone, started at 06:40 UTC. It is the one
uninterrupted run from an empty build folder that the closure plan asks
for: synthesis to GDS, the four ECO passes, the views, the sign-off command
and the own checks, with no stage taken from another run.

Since run 9 (``6d3d328``, the last clean start, stopped in its second ECO
pass) the commits changed the ECO's clock pass (``1d82b24``, ``d6a30ae``),
the first ECO pass's dependency on the final database (``8db9467``), the
own checks of ``make signoff`` (``9e4bb27``, the four-state scan shift) and
documents and generators that no stage reads. No input of the seven flow
stages changed.

For its first 40 minutes sign-off ran beside it twice on run 12's kept
build at six threads (``--record`` and ``--release``, record
``r11_eco_estimate.rst``, section 6).

2 Flow stages
=============

The seven flow stages ran from the empty build folder::

  Elapsed time: 2:43.04 (1_2_yosys, synthesis)
  Elapsed time: 20:30.71 (3_3_place_gp, global placement)
  Elapsed time: 13:43.72 (4_1_cts, clock tree)
  Elapsed time: 26:47.94 (5_1_grt, global route)
  Elapsed time: 30:10.62 (5_2_route, detailed route)

Synthesis started at 06:40 and the flow's final report ended at about
08:31 UTC. Global placement and detailed routing shared the machine with
the two sign-off runs of run 12's build at six threads.

Every flow stage gave the same result as run 9 at ``6d3d328``, whose
stages run 12 had kept: the databases of floorplan, placement, clock tree,
global route, detailed route and finish (``2_floorplan.odb`` to
``6_final.odb``) and the final netlist are equal byte for byte, the SPEF
differs only in its ``*DATE`` line, the DEF apart from its header, and the
GDS is the same layout by ``scripts/gds_equal.py`` (``LayoutDiff`` of
KLayout; the files differ in their header dates). The flow repeats exactly
at a fixed thread count, as the stage keys assume.

3 ECO passes
============

==========================  ===============  ===============  ==============================
Stage                       End (UTC)        Attempts         Result against run 12
==========================  ===============  ===============  ==============================
flow's final report         08:32            n/a              same databases as run 9
ECO pass ``eco_clock``      09:29 (58 min)   3 (two stops)    same database
ECO pass ``eco_clock2``     09:50 (21 min)   1                same database
ECO pass ``eco``            10:11 (21 min)   1                same database
ECO pass ``eco2``           10:43 (32 min)   1                same database and GDS
views                       about 10:53      n/a              same LEF, Liberty, netlist, SDC
==========================  ===============  ===============  ==============================

The first pass stopped twice on DRT-1231, at the two pins of runs 9, 11
and 12 (``u_det.u_win[2].u_win.g_acquire.u_acquire_stream.slot[1][4]/SI``
and ``u_det.u_win[0].u_win.u_backward_apriori.slot[1][4]/SE``), and routed
clean on its third attempt. Each pass's ``6_final.odb`` is equal byte for
byte to run 12's, the GDS of ``eco2`` is the same layout by
``scripts/gds_equal.py``, and the views of ``make views`` are equal byte
for byte to run 12's, apart from the ``*DATE`` line of the SPEF.

4 Verdict
=========

The sign-off step of the first ``make signoff`` (``signoff run
signoff/walleye_teq.toml -j 14 -D variant=eco2 --out build/signoff/full``)
started at about 10:53 and was stopped at about 11:16 UTC, after its
gate-level check had passed::

  PASS  gatesim      24 of 24 items passed, 1254 s
  /bin/bash: line 6:  7233 Killed    signoff run signoff/walleye_teq.toml
  -j 14 -D variant=eco2 --out build/signoff/full

The kernel's log names it: ``Out of memory: Killed process 7233
(python3)``, at 9.6 GB resident. From 11:09 a second sign-off run
(``--release``, six threads, its own output folder) read the same build
beside it, and a DRC review run of run 12's layout at two threads was
running too; the three together needed more than the machine's 47 GB. The
own checks of the same target then ran: ``make check-stack``, ``make
check-layout`` (SLVT 17.04%), ``make check-clock-slew`` (64.4 ps at SS,
59.0 ps at TT, 57.0 ps at FF, against 70 ps, 0 of 25,341 pins over), ``make
scan-shift`` and ``make scan-shift-icarus`` (8 chains each) and ``make
four-state`` passed, and ``make check-ir`` failed because the sign-off
report was missing. The target ended with an error at 11:32 UTC.

``make signoff THREADS=14`` was run again in the same checkout at 11:32,
with nothing else on the machine but the ``--release`` run. It kept the
twelve stages by their keys and built nothing::

  stamps: eco2       kept
  stamps: views      kept
  stamps: 214 results of 12 stages dated after their inputs

Its sign-off command passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1409 s
  PASS  clocks       16 of 16 items passed, 1505 s
  PASS  ir           2 of 2 items passed, 1641 s
  PASS  routing      6 of 6 items passed, 1991 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS walleye_teq: 30 passed; not applicable: frozen, antenna,
  levels, faults

and ``make check-ir`` after it (``check_ir: PASS (worst 2.032 %)``). The
record check compared with ``runs/signoff.csv`` of ``080f6e9``, which still
held run 7's figures, all within 2%.
The other six own checks passed again on the same layout: ``make
check-stack``, ``make check-layout`` (SLVT 29,255 of 171,684 cells,
17.04%), ``make check-clock-slew`` (64.4 ps at SS, 59.0 ps at TT, 57.0 ps
at FF), ``make scan-shift`` and ``make scan-shift-icarus`` (8 chains each)
and ``make four-state``. The target ended without an error at 12:19 UTC.

``signoff run signoff/walleye_teq.toml -j 6 -D variant=eco2 --release
--out build/signoff/release``, run from a clone of ``66c32e4`` on run 13's
build from 11:09 to 11:53 UTC, passed with the release bars::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS walleye_teq: 30 passed; not applicable: frozen, antenna,
  levels, faults

Its report gives ``release: true`` and no check left out. Its 44 input
files have the same hashes as those of the ``--release`` run on run 12's
layout, apart from the GDS, whose header dates differ.

5 Against run 12
================

Every figure of sign-off equals run 12's:

==================================  ======================  ======================
Figure                              Run 12 (``d6a30ae``)    Run 13 (``080f6e9``)
==================================  ======================  ======================
Setup at SS                         +7.6 ps                 +7.6 ps
Hold at FF, TT, SS                  +2.1, +9.3, +19.6 ps    +2.1, +9.3, +19.6 ps
Port registers from the mean, SS    30.0 ps                 30.0 ps
Clock-pin slew at TT                49.7 ps                 49.7 ps
Slew at SS                          304.3 ps                304.3 ps
Static drop VDD, VSS                2.032%, 1.964%          2.032%, 1.964%
Power                               176.16 mW               176.16 mW
Wire length                         1,117,433 um            1,117,433 um
Router markers                      0                       0
==================================  ======================  ======================

The clean run thus confirms that the committed files rebuild the signed-off
layout: the flow stages of run 9 and the ECO of run 12 are what a clean
checkout of ``080f6e9`` builds at fourteen threads.

The out-of-memory stop cost 40 minutes. The second ``make signoff`` and
the ``--release`` run overlapped from 11:32 to 11:53 UTC without a stop:
two sign-off runs fit the machine, and the third, the DRC review, did not.
