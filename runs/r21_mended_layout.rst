=================================================
Run 21: the Layout of the Mended Crossings, Again
=================================================

1 What was run
==============

Run 21 lays out release 1.1's patch at ``537c5da``, which holds the three
mends of the register crossings (``3af5823``, ``5d9b9bb``, ``ae0a1d3``;
record ``runs/r20_reset_fall.rst``). The machine was new and the build
folder empty, so the run rebuilds release 1.0's layout from synthesis and
then makes the ECO on it. It is ``make eco THREADS=14`` in a fresh clone of
``537c5da`` with an empty build folder under ``/var/cache``, started at
01:22 UTC. The clone was moved on to ``16cb934`` at 01:25, which adds
``SIGNOFF_FLAGS`` to ``make signoff`` and changes no input of release 1.0's
stages. A script then runs, in the same clone, ``make eco1-views
THREADS=14`` (patched synthesis, the ECO's two passes and its views),
commits the generated views and frozen table in the clone, and runs ``make
signoff THREADS=14 SIGNOFF_FLAGS=--release``, so that one run of the
sign-off command applies the release bars.

A clean clone of ``f7e10e7`` ran ``bash .ci/run`` with an empty HOME beside
the run, at the lowest priority, from 01:24 to 02:02 UTC, and passed with
``11 passed, 0 failed`` in 37.5 minutes.

2 Release 1.0's layout
======================

Every flow stage gave the database of run 17, by the leading hashes that
the stage logs print.

=======================  ====================  ===============
Stage                    sha1 (first 20)       Elapsed (s)
=======================  ====================  ===============
``1_synth``              e06f784176b69edf941a  14
``3_3_place_gp``         8de4ddf2f5d3e9b333b8  1,430
``3_5_place_dp``         d3fdedb859139304a105  243
``4_1_cts``              61aa80d50a72273c9a20  873
``5_1_grt``              03b51f009a31c8606f8b  1,477
``5_2_route``            fe6acd37126c65d26ee3  1,948
``6_1_fill``             21ce0b8c2b6667faee9f  13
=======================  ====================  ===============

Global placement ran beside the CI run and took 24 minutes, against 19 in
run 16. The flow's final report (762 s) ended at 03:27 UTC with the figures
of runs 9 to 17::

  worst slack max -16.56
  worst slack min -1.14
  tns max -70.32

The four ECO passes of release 1.0 followed. The first stopped twice on
DRT-1231, on the pins of runs 9 to 17 (``slot[1][4]`` of two detector
buffers), and routed at its third attempt. The last three databases equal
run 18's.

==========================  ===============  ========  ====================
Stage                       Database (UTC)   Attempts  sha1 (first 20)
==========================  ===============  ========  ====================
ECO pass ``eco_clock``      04:29 (61 min)   3         9e3a0d6d6fcbd9d5abd8
ECO pass ``eco_clock2``     04:52 (21 min)   1         01741e9c325ccc89651b
ECO pass ``eco``            05:15 (21 min)   1         75a9097e18c4f2be9593
ECO pass ``eco2``           05:38 (21 min)   1         9c583441af8a4f3d2e2e
==========================  ===============  ========  ====================

3 Release 1.1 ECO
=================

The second ``make eco`` of the script found every stage kept and ended at
05:51 UTC. The patched copy was synthesized in 3 minutes 54 seconds. The
first pass (``flow/eco1.tcl``) on ``eco2/6_final.odb`` found the cones of
the mended patch, as many as the dry analysis (specification, section
15.2), and routed them to no violation. Its database
was written at 06:41::

  [INFO FLW-0965] eco1: 1222 cells and 101 registers created
  [INFO FLW-0966] eco1: 734 dead cells removed
  [INFO FLW-0971] eco1: chain 7 has 205 flops
  [INFO FLW-0986] eco: 1222 cells changed, 6674 cells around them
  [INFO FLW-0985] eco: 9530 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

The timing pass (``flow/eco1_timing.tcl``) then found far more work than in
run 18 (309 split nets and 5 size steps there)::

  [INFO FLW-0974] eco1: new loads of 531 nets of release 1.0 behind a buffer each
  [INFO FLW-0951] eco1: 181567 cells of release 1.0 held, 1753 ECO cells free
  [INFO FLW-0958] eco1: 491 size steps on drivers over a slew or capacitance limit
  [WARNING FLW-0959] eco1: slew or capacitance left at u_ctrl.snap_bus[9]/QN (driver of release 1.0)
  [INFO FLW-0953] eco1: 4 hold endpoints below 2.0 ps
  [INFO FLW-0956] eco1: 9 delay buffers at 4 endpoints
  [INFO FLW-0986] eco: 927 cells changed, 4656 cells around them
  [INFO FLW-0985] eco: 6714 nets to route again

116 FLW-0959 warnings name drivers of release 1.0 whose slew or
capacitance the pass could not mend, because it holds release 1.0's cells.
Among them are ``snap_bus`` flops of ``u_ctrl``, whose load enables the
mend of ``5d9b9bb`` changed. Its detailed route had started at 06:57 UTC
(9,856 violations after the first router pass, which later passes reduce)
when the run was stopped at 07:30 UTC so that the work could be committed
within the working session.

4 Not run and open
==================

- The timing pass did not finish, so the ECO's layout has no final report,
  GDS, views or sign-off. Its figures are those of the first pass's log
  above.
- The 116 drivers that the timing pass left over a slew or capacitance
  limit were not traced. Whether sign-off's electrical check passes on
  them is not known. They come before any sign-off of this layout.
- The commit of generated views and the ``--release`` sign-off that the
  script would have run next did not start.
