==============================================
Run 14: Release 1.0 Rebuilt and the ECO Trials
==============================================

1 What was run
==============

The machine was new, with no build folder left from run 13. Run 14 is
``make eco THREADS=14`` in a fresh clone of ``18a9a8b`` (the last commit of
release 1.0's documents, with the flow inputs of ``080f6e9``) with an empty
build folder under ``/var/cache``, started at 19:15 UTC. It rebuilds
release 1.0's layout, which the release 1.1 ECO starts from, and it was
still in its ECO passes when this record was written.

The ECO scripts were written beside it and tried on its intermediate
databases, which are release 1.0's own layout before its ECO passes:

- the cone analysis (``scripts/eco_cones.py``) on the two synthesized
  netlists,
- ``flow/eco1.tcl`` as a dry run (no routing) on the placed database
  ``3_place.odb``,
- ``flow/eco1.tcl`` through its incremental global route on the routed
  database ``6_final.odb`` of the flow, and its detailed route, which was
  stopped,
- ``flow/eco1_timing.tcl`` on the result of that trial, with the flow's
  extraction of the layout before the ECO.

None of the trials is release 1.1's layout. They decided the method, and
each found a fault that was fixed before the ECO runs on the final
database.

2 Flow stages
=============

The stages ran longer than in run 13 because CI, the mutant checks of the
patched testbench and the trials shared the machine::

  Elapsed time:  4:38 (1_2_yosys, synthesis)
  Elapsed time: 30:39 (3_3_place_gp, global placement; 20:31 in run 13)
  Elapsed time: 16:55 (4_1_cts, clock tree; 13:44)
  Elapsed time: 33:48 (5_1_grt, global route; 26:48)
  Elapsed time: 41:03 (5_2_route, detailed route; 30:11)

The flow's final report ended at about 21:52 UTC. The first ECO pass
stopped twice on DRT-1231, on the same two pins as in runs 9 to 13::

  [ERROR DRT-1231] Pin u_det.u_win\[2\].u_win.g_acquire.u_acquire_stream.slot\[1\]\[4\]/SI does not have access point
  [ERROR DRT-1231] Pin u_det.u_win\[0\].u_win.u_backward_apriori.slot\[1\]\[4\]/SE does not have access point

3 Cone analysis
===============

The first analysis compared the fan-in cones of the two synthesized
netlists structurally and took every register whose cone differs as
changed. It reported 15,453 of 41,565 endpoints as changed, spread over
every unit, because flat synthesis maps the whole design again and ABC
restructures logic far from the patch. It also kept another register of 12
sets of equal detector registers::

  u_det.u_win[2].u_win.u_bacq_stream.slot[20][0] (release u_det.u_win[2].u_win.u_backward_stream.slot[19][0])

The ECO now names the changed registers (``u_regs.reg_rdata[*]``) and the
scope of new registers (``u_sbuf``, ``u_ctrl``, ``u_regs``), and the
sign-off equivalence of the final layout with the patched netlist proves
the rest. The analysis then gave the figures below on both layouts tried.

==============================================  ======
Item                                            Count
==============================================  ======
Changed registers                               32
New registers                                   97
New logic cells (synthesis buffers left out)    556
New nets                                        653
Nets of release 1.0 reused                      145
Dead cells removed                              221
==============================================  ======

4 Trials of the ECO passes
==========================

The dry run on ``3_place.odb`` placed every new register at its SOF_ERRORS
twin and legalized all 653 cells with no failure. The chains came out as
listed below, against 2,764 or 2,765 ``clk_core`` flops and 170 ``clk_reg``
flops in release 1.0.

=====  =======  =====================================
Chain  Flops    Clock
=====  =======  =====================================
0      2,781    ``clk_core``
1      2,781    ``clk_core``
2      2,781    ``clk_core``
3      2,780    ``clk_core``
4      2,764    ``clk_core``
5      2,764    ``clk_core``
6      2,764    ``clk_core``
7      202      ``clk_reg``
=====  =======  =====================================

On the routed ``6_final.odb`` the new registers took 17 ``clk_core`` and
9 ``clk_reg`` leaf nets, at most four new sinks each. The placement moved
new cells by 11.0 um at most from their start, and 4,062 nets were taken
up for routing (653 changed cells and 2,692 cells around them). The
placement step printed 96 lines like::

  [WARNING STA-0349] instance 'u_regs.status_smp_stalls\\[9\\]' not found.

``eco_place.tcl`` pads new cells by their names, which STA does not find
when they hold escaped brackets, so the new registers went without their
two free sites. ``flow/eco1.tcl`` now pads them itself by their plain
names. The detailed route of this trial stopped on DRT-1231 at the same
``slot[1][4]/SI`` pin as the first ECO pass of release 1.0, and its second
attempt was stopped to leave the machine to run 14.

Sign-off's equivalence and rtl checks were run on the database of this
trial after its placement and global route (a configuration like the
ECO's, with that database as its layout), and both passed: the cones
copied into the layout, with the 12 renamed detector registers, equal the
patched synthesized netlist and the patched RTL in functional mode::

  PASS  equiv        6 of 6 items passed, 169 s
  PASS  rtl          6 of 6 items passed, 292 s

Sign-off's frozen check on the same database, against the flow's routed
layout as its start, counted the removed dead cells under ``placement``
and the new registers under ``clock_tree``, and no start cell moved::

  fail placement: 221 changes: _270660_ (removed), _270666_ (removed), ...
  fail clock_tree: 97 changes: u_ctrl.smp_stalls[0] (added), ...
  figures: cells_added=653 cells_removed=221 cells_resized=0 cells_moved=0 nets_rerouted=3630

Filler cells, which every pass removes and places again, are not counted.
The ECO's ``[frozen]`` table is therefore generated from the first pass's
reports (``scripts/eco_frozen.py``, ``make eco1-frozen``), with the new
registers and the removed cells as its exceptions. The committed table
comes from this trial and is generated again by the ECO on release 1.0's
final layout.

The first version of the timing pass ran ``repair_design`` with the cells
of release 1.0 held ``dont_touch``, and stopped::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_268805_/B' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net10604

The pass now sizes up the drivers of pins over a slew or capacitance limit
one step at a time on the extraction, as release 1.0's timing pass does
after its ``repair_design``, and leaves and reports a driver of release
1.0. The second trial ran through its placement. Its timing figures rest on
an extraction of the layout before the ECO, so they are not recorded.

5 Not yet run
=============

The ECO on release 1.0's final layout, its views and its sign-off have not
run. They need run 14's last ECO pass.
