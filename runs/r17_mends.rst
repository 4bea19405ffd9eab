==================================
Run 17: the Mends of Release 1.1
==================================

1 Faults
========

Two faults of release 1.0's RTL were found after release 1.1's run 16, and
release 1.1's patch now mends both (Turbo Equalizer Specification, sections
8.1, 9.4 and 15).

- Window 7's forward acquisition at W = 8. A sample read is looked up three
  cycles before its word is on the bus. Window 7's first acquisition word
  arrives at ``tau`` = 3, so its lookup falls in the cycle that takes the
  pass, when ``acquire_req_hit`` still sees the old context invalid. No read
  was issued, ``read_data[287:192]`` was 0, and symbols 7,136 to 7,151 of
  every pass entered the acquisition as samples of 0. The mend
  (``acquire_take_hit``) makes that one lookup from the pass inputs.
- The crossing handshakes under a reset. ``rst_reg_n`` forced ``cfg_req`` to
  0, which is a toggle when it was 1, and ``launch`` had no reset term, so
  ``cfg_bus`` loaded the reset values in reset while the core was still
  copying the bus of the toggle that the reset had made. At a ``clk_core``
  period of 1,400 ps the core copied 0x32E6, LEVEL from the reset values and
  H1 from the write. ``snap_req`` had the same fault on the status side.

2 Function checks
=================

The checks below ran on the mended patch in the working checkout and, for
``make ci``, in a clean clone of ``82596ad`` with an empty HOME.

==========================================  ==========================================================
Check                                       Result on the mended patch
==========================================  ==========================================================
sign-off bench, coverage, mutants           bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (one
(``signoff run ... -j 3``)                  survivor, the clear without its pending term, answered by
                                            the unit runs)
``make eco1-units``                         11 runs pass, three faulty ``teq_regs`` copies each break
                                            their rule, the 14 acquisition frames equal the model
``make eco1-handshake``                     six properties proved by PDR in 38 s, six covers reached
                                            in 9.5 min, three faulty copies fail
``make eco1-proof``                         SMP_STALLS proofs hold, both faulty copies fail
``make ci`` (clean clone, six threads)      PASS in 25.9 minutes beside run 17
==========================================  ==========================================================

The same tests on the patched copy without the mends (``eco/rtl.patch`` of
``8ea267a``) fail, as they must:

- The ``acquisition`` test stops at frame a00, beat 0 (``dec_data aaaa,
  expected aaaf``). Frames a00, a01, a02 and a06 fail, and a03 to a05 and
  a07 to a13 pass. The runs of -20, +12 and -12 on symbols 7,136 to 7,151
  with zeros around them change no decision of the model with that word
  lost either, so they stand as decode checks only.
- All eleven crossing runs fail. The zero-delay run of the whole design at
  943 ps reports ``cfg_req changed from 1 while its transfer of 32e5 waited
  for the acknowledge``, and the unit run with delays at 1,400 ps reports
  ``core copied 32e6, which the registers never held``.
- The handshake proof fails ``copy_settled`` (a launch in reset at step 28
  while ``cfg_load`` is high, a copy of a bus of age 0 at step 30),
  ``copy_whole`` (a copy at step 65 of a toggle that no launch made),
  ``ready_fresh`` (``cfg_ready`` set at step 44 from a bus launched before
  the core reset) and ``first_transfer`` (a launch in reset at step 23 with
  a write undone by the reset). Both snapshot properties hold there under
  the minimum reset length.

A separate crossing bench, not kept in the tree, ran ``teq_regs``,
``teq_ctrl`` and both reset synchronizers with 40 to 900 ps on every
crossing bit and synchronizers that resolve at once, at random or always
late, at 14 ``clk_core`` periods from 943 to 15,000 ps and four seeds of
150 random reset and write episodes each (168 settings, about 42,000
copies). On the final mended RTL it flagged no torn copy, no copy of a
value never launched, no stale first copy after a core reset, no copy in a
core reset and no first transfer after ``rst_reg_n`` without the reset
values. On release 1.0's RTL it gave 6 to 18 torn copies in 200 episodes at
1,400 ps. Two intermediate forms of the mend were rejected on the way: one
that cleared the toggles whenever the core was seen in reset (its clear
could reach the core after a minimum-length reset and set ``cfg_ready``
from a stale bus), and one whose first transfer after ``rst_reg_n`` carried
a write instead of the reset values at a 20 ns ``clk_core``.

3 Release 1.0's layout
======================

Release 1.0's layout was rebuilt from an empty build folder by ``make eco
THREADS=14`` in a fresh clone of ``8ea267a``, started at 19:51 UTC, as the
start of the mended ECO. The function checks above, ``make ci`` and
measuring simulations ran beside it, so the stages took longer than in run
16::

  Elapsed time:     6:03 (1_2_yosys, synthesis; 3:41 in run 16)
  Elapsed time:    39:55 (3_3_place_gp, global placement; 18:49)
  Elapsed time:    28:05 (4_1_cts, clock tree; 12:28)
  Elapsed time:    47:08 (5_1_grt, global route; 23:58)
  Elapsed time:  1:03:20 (5_2_route, detailed route, 21.2 GB; 27:06)

The flow's final report ended at 23:36 UTC with the figures of runs 9 to
16 at this point::

  worst slack max -16.56
  tns max -70.32

The stage logs give these leading hashes of the databases, for later runs
to compare with (run 16's were not recorded in the tree).

=====================  ====================
Stage                  sha1 (first 20)
=====================  ====================
``1_synth``            e06f784176b69edf941a
``3_3_place_gp``       8de4ddf2f5d3e9b333b8
``3_5_place_dp``       d3fdedb859139304a105
``4_1_cts``            61aa80d50a72273c9a20
``5_1_grt``            03b51f009a31c8606f8b
``5_2_route``          fe6acd37126c65d26ee3
``6_1_fill``           21ce0b8c2b6667faee9f
=====================  ====================

The first ECO pass, ``eco_clock``, started at 23:35 UTC. Its clock pass
judged the 320 port registers at -28.2 to +34.9 ps around their mean, as in
runs 12 to 16, and its detailed route stopped twice on DRT-1231 at the two
pins of runs 9 to 16 (``slot[1][4]/SI`` of ``u_win[2]``'s acquisition
stream, ``slot[1][4]/SE`` of ``u_win[0]``'s backward a-priori stream). The
third attempt routed to no marker, and the pass ended at 01:43 UTC with its
key recorded. The run was stopped at 01:44 UTC in the second pass,
``eco_clock2``, to land these results, so three of release 1.0's four ECO
passes are still to run. The flow stages and ``eco_clock`` keep their keys
in the build folder.

4 Not run
=========

The ECO with the mends has not been laid out: the patched synthesis, the
two ECO passes, the views and the ECO configuration's sign-off have not run
on the mended patch, so release 1.1 has no signed-off layout at this
commit. The function checks above do not include the gate-level runs,
equivalence and the rtl check, which need that layout.
