=========================================================
Run 20: the Crossings at the Fall of a Reset, Release 1.1
=========================================================

1 Cause and fix
===============

Each reset is asserted asynchronously. ``teq_reset_sync`` clears both of
its stages at the pin, so each domain's ``rst_n`` falls at any instant
against its clock, while the RTL uses it as data. Flops that take the fall
inside their setup windows at one edge can take it on opposite sides, and
two crossings of release 1.1's patch at ``3af5823`` relied on such flops
agreeing.

- Status snapshot. ``snap_bus`` loaded with ``rst_n && (snap_req_sync !=
  snap_ack)`` and ``snap_valid`` loaded ``rst_n`` at every toggle. When the
  fall reached the flag after the acknowledging edge and the bus's load
  enables before it, the flag said 1 for a bus that kept an older snapshot,
  and ``u_regs`` copied it whenever it saw the acknowledge before the core
  reset. Since ``5d9b9bb`` the bus loads at every toggle, in reset too,
  and only the flag samples ``rst_n``.
- Configuration launch. ``launch`` included ``rst_n`` and was the enable of
  ``cfg_req`` and of all 15 ``cfg_bus`` bits. A register block reset that
  fell just before a launch edge let the toggle go while some bus bits kept
  the old value, and the core copied a configuration that was part old and
  part new, with ``cfg_ready`` high. Since ``ae0a1d3`` the bus loads on
  ``bus_load``, which is ``launch`` without ``rst_n``. With no transfer
  pending the core copies nothing, so a load without a toggle is never seen.
- The core's configuration flops (``cfg_ack``, ``cfg_seen``, ``cfg_ready``,
  the shadow) can also disagree at a copy edge that meets the core reset,
  but only inside the reset: the next edge clears ``cfg_ready``, and the
  first copy after the release loads the whole shadow. No change was made
  there.

The crossing unit runs measured both faults with a model of reset-net skew
(the bench forces the flops that take the fall late to the value they
would have loaded with ``rst_n`` high), 1,000 resets timed 1 to 30 ps
before the edge, ``clk_reg`` 5 ns.

====================================================  ==================  ============
Run                                                   Before the mend     ``626608e``
====================================================  ==================  ============
Snapshot, 943 ps, core reset seen late, seed 943      488 stale copies    0
Snapshot, 1,500 ps, first-edge resolution, seed 1501  144 stale copies    0
Configuration, register block side, 943 ps            331 torn copies     0
Configuration, register block side, 1,500 ps          364 torn copies     0
Configuration, core side, 943 ps                      0                   0
====================================================  ==================  ============

Before the mend, the snapshot rows ran on ``3af5823``'s ``teq_ctrl``, and
the configuration rows on a ``teq_regs`` that loads ``cfg_bus`` only at a
launch, the faulty copies that ``make eco1-units`` keeps. With the skew
model off, every configuration gave 0. The handshake proof applies each
reset to every flop at the same instant and does not see either fault.

2 Checks of the mended RTL
==========================

The checks below ran on the mended RTL in this machine's checkout.

=========================================================  ===========  =================================
Check                                                      Commit       Result
=========================================================  ===========  =================================
``make eco1-units``                                        ``626608e``  PASS in 103 s
``make eco1-proof``                                        ``73e2bdd``  PASS
``make eco1-handshake``                                    ``ae0a1d3``  PASS in 14 min (every late task,
                                                                        6 covers, 6 faulty copies fail)
``signoff run signoff/walleye_teq_eco1.toml -j 5 --only``  ``537c5da``  5 passed (bench 16 of 16,
``lock,design,bench,coverage,mutants``                                  coverage 3 of 3, mutants 2 of 2)
=========================================================  ===========  =================================

The mutant check's one survivor is that of earlier runs, ``~cfg_pending``
stuck at 1 in ``cfg_clear``, which the unit runs' faulty copy answers.

The dry cone analysis (``scripts/eco_cones.py`` on release 1.0's synthesis
of this run and the patched synthesis of ``ae0a1d3``) gives 267 changed
and 101 new registers, 1,121 cone cells, 1,222 nets and 248 reused release
nets (specification, section 15.2). The 97 snapshot bits of release 1.0
now have a changed load enable.

3 Layout
========

The machine was new and the build folder empty, so release 1.0's layout
was built again from synthesis. Run 20 is ``make eco THREADS=14`` in a
fresh clone of ``71c9128`` with an empty build folder, started at 06:43
UTC, moved on to ``537c5da`` at 07:17, which changes no input of release
1.0's stages. A script then starts ``make signoff THREADS=14`` in the same
clone when ``make eco`` ends, for the ECO of the mended patch, its views,
the ECO configuration's sign-off and the own checks.

Every flow stage so far gave the database of run 17, by the leading
hashes that the stage logs print.

=======================  ====================  ===============
Stage                    sha1 (first 20)       Elapsed (s)
=======================  ====================  ===============
``1_synth``              e06f784176b69edf941a  15
``3_3_place_gp``         8de4ddf2f5d3e9b333b8  1,361
``3_5_place_dp``         d3fdedb859139304a105  257
``4_1_cts``              61aa80d50a72273c9a20  860
=======================  ====================  ===============

The run was last read at 08:29 UTC, when global route (``5_1_grt``) had
ended and detailed route had started. The session ended there, and the
machine was replaced before the next one, so the build folder, the logs
and the chain's status file were lost. No later stage of run 20 was seen,
and no figure of the mended ECO's layout came from it. Run 21 rebuilds
the same stages from an empty build folder (``runs/r21_mended_layout.rst``).

4 Not run
=========

- No layout of the mended patch was finished in run 20, so none of the
  ECO configuration's sign-off checks ran on it.
- The global-route stage's hash and overflow were not read before the
  build folder was lost.
