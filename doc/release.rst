=========================
Walleye-TEQ Release Notes
=========================

Walleye-TEQ is handed to chip integration as one hardened macro,
``walleye_teq``, closed flat in ASAP7 on the seven metals M1 to M7 at
1.06 GHz, with 22 SRAM macros. Release 1.1 is the present release. Release
1.0 stays buildable and signed off by its own target (section 2.5).

1 Release 1.1
=============

1.1 Release
-----------

Release 1.1 adds the read-only register SMP_STALLS at 0x001C, which counts
the ``clk_core`` cycles in which a sample beat was offered and not taken,
and ID reads 0x5445_5132 (Interface Specification, sections 4.2 to 4.4).
It also mends the two faults of release 1.0 that section 2.4 lists: window
7's first acquisition read at W = 8, and the configuration and snapshot
handshakes under a reset. Every other register, port, timing figure and
behaviour is that of release 1.0.

The changes are made as one functional ECO on release 1.0's final routed
database (Turbo Equalizer Specification, section 15). Release 1.0's RTL,
testbench and scripts are unchanged, the RTL and testbench changes are the
patches in ``eco/``, and ``make eco1`` copies the changed cones into the
released layout in two passes.

The released layout is that of run 22, which holds the mends of the three
reset faults of the register crossings that run 18's layout, released
before, still had (section 1.5). Run 22 rebuilt release 1.0's layout from
an empty build folder (``make eco THREADS=14`` at ``3249285``) and laid
out the ECO of the mended patch at ``be107a2`` (``make eco1-views
THREADS=14`` and ``make signoff THREADS=14 SIGNOFF_FLAGS=--release``). The
run record Run 22: Placement and Fan-out of the Mended ECO describes it.
Its verdicts:

- ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` at ``be107a2``: its
  sign-off command passed 28 checks and failed three, slack and
  electrical only on pending rows with no failure under them and record
  on the excepted endpoints of the layout before (606 against 602). All
  seven own checks passed. The pending rows were then removed.
- ``signoff run signoff/walleye_teq_eco1.toml -j 14 --record`` on run
  22's build at ``444210c``, with an empty ``signoff/pending``: SIGNOFF
  PASS with 30 checks passed (the record check is not applicable in a
  run that writes it); it wrote run 22's figures to
  ``runs/signoff.csv`` (setup 5.666 ps, hold 2.138 ps, 176.19 mW, 159,758
  synthesized cells).
- ``signoff run signoff/walleye_teq_eco1.toml -j 14 --release`` on the
  same build after it: SIGNOFF PASS, 31 checks passed, the record
  included, with the release bars, under which an open item fails.

1.2 Contents

------------

The parts that release 1.1 adds to those of release 1.0 are listed below.

=============================  ==============================================================
Part                           Contents
=============================  ==============================================================
Patches                        ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy in
                               ``build/eco1/src`` by ``make eco1-src``; the patched design's
                               description ``eco/walleye_teq_eco1.json``
Tests and proofs               ``eco/proof``: the wrap of the counter, the snapshot copy and
                               read of every bit (``make eco1-proof``), and both crossing
                               handshakes (``make eco1-handshake``); the acquisition frames
                               ``eco/cases`` from ``eco/gen_acquisition.py``; the crossing
                               unit runs of the patched testbench (``make eco1-units``)
ECO scripts                    ``flow/eco1.mk``, ``flow/eco1.tcl`` (cones, placement, scan,
                               routing), ``flow/eco1_timing.tcl`` (fan-out, slew, setup and
                               hold of the ECO's cells, run twice), ``scripts/eco_cones.py``,
                               ``scripts/eco_frozen.py``
Views                          ``views/release1.1``: abstract and SS and FF timing models of
                               the ECO's layout; GDS, netlist, SPEF and SDC in
                               ``build/eco1/views``
Sign-off configuration         ``signoff/walleye_teq_eco1.toml`` with the same limits, the
                               generated ``[frozen]`` table
                               (``signoff/walleye_teq_eco1_frozen.toml``) and the ECO's goals
Documents                      Interface Specification, sections 4 and 6; Turbo Equalizer
                               Specification, sections 8.1, 9.4 and 15; Design Review,
                               ECO-1 to ECO-8; Integration Notes, section 12
=============================  ==============================================================

1.3 Figures
-----------

The table gives sign-off's figures on the layouts of both releases, the
worst of every mode and corner.

===================================  =========================  ==============  ==============
Figure                               Limit                      Release 1.0     Release 1.1
===================================  =========================  ==============  ==============
Setup, ``clk_core`` at 943 ps        met at SS with OCV         +7.6 ps         +5.67 ps
Hold                                 met at every corner        +2.1 ps at FF   +2.1 ps at FF
Port registers from the mean         47.2 ps                    30.0 ps at SS   30.3 ps at SS
Clock-pin slew                       60 ps at TT                49.7 ps         49.96 ps
Slew                                 320 ps                     304.3 ps        304.6 ps
Capacitance                          Liberty limits             19.97 fF        19.97 fF
Static drop, VDD and VSS             3% per rail                2.032%, 1.964%  2.030%, 1.962%
Workload power                       none; SRAM power assumed   176.16 mW       176.19 mW
Synthesized cells                    300,000                    159,254         159,758
Placed cells                         none                       171,684         172,864
SLVT share                           25% of instances           17.04%          16.95%
Frame interval                       2,048 cycles               2,048 cycles    2,048 cycles
Cells added, removed, moved          goals of the ECO           n/a             1,954, 774, 0
Nets rerouted                        goal 63,000                n/a             5,918
DRC and LVS                          clean                      pass            pass
===================================  =========================  ==============  ==============

Release 1.0's figures are those of run 13 and release 1.1's those of run
22. The die (357.696 x 223.560 um), the pins and the abstract are the same
in both.

The function checks of the ECO configuration pass on the patched RTL: the
bench (16 of 16), coverage, mutants, gate-level simulation (24 of 24),
equivalence and the rtl check.

1.4 Changes for the parent
--------------------------

The abstract is unchanged: the same size, 177 pins and obstructions. The
timing models change on the register port's inputs (setup up to 75 ps
later at SS, against the 2.75 ns that its budget leaves), on the
``dec_valid`` output (up to 18 ps later) and on the scan ports, and 23
``reg_rdata`` outputs carry up to 1.5 fF more pin capacitance. The scan
chains are four of 2,781 and three of 2,764 flops on ``clk_core`` and
205 on ``clk_reg``, and ``scan_out`` of chains 1, 2 and 7 changes
polarity. Integration Notes, section 12, gives the details.

1.5 Open items
--------------

The open items of release 1.0 (section 2.4) hold for release 1.1 too,
apart from its two faults, which release 1.1 mends. The ECO adds the
following.

- Run 18's layout, released before run 22's, has three faults of the
  register crossings, each at the start of a reset: ``u_regs`` can copy
  ``snap_bus`` for a request that took no snapshot, and a register block
  reset that falls just before a launch edge can send the core a
  configuration that is part old and part new. Run 22's layout holds the
  mends (Turbo Equalizer Specification, section 15.6); run 18's layout is
  not to be used.
- The sign-off mutant check keeps one survivor on the mended RTL,
  ``~cfg_pending`` stuck at 1 in ``u_regs.cfg_clear``, which shows at the
  top-level bench's ports only through the timing of a late acknowledge;
  the crossing unit runs (``make eco1-units``) catch its faulty copy.
- The testbench never reads a stall count above about 31,000; the upper
  bits of the count, the snapshot and the read are covered by the proofs
  of ``make eco1-proof`` and by the equivalence and rtl checks.
- Two survivors of a second draw of the mutant check (``--seed 2``) gave
  port traces equal to the design's in all twelve runs, which is evidence,
  not proof, that they are equivalent (Turbo Equalizer Specification,
  section 15.8).
- The ECO's timing pass judges the buffers that it adds on the extraction
  of the pass before, so its own slew and setup figures on the nets that it
  splits are estimates until the final extraction, which sign-off reads.
  It runs twice; in run 22 the second pass found nothing to change.
- The ``dec_valid`` port's setup slack in flat timing falls from 46.6 to
  29.6 ps at SS (sign-off: +30.1 ps), from four new flops on the reset
  synchronizer's leaf clock buffer and the new load on the reset gate's
  buffer.

1.6 Rebuilding
--------------

``make signoff THREADS=14`` on a clean checkout builds release 1.0's
layout, the ECO, the views of release 1.1, the ECO configuration's sign-off
and the own checks. Run 16 took 6 hours 2 minutes at fourteen threads: 4 hours 11 minutes to release
1.0's last ECO pass, 61 minutes for the ECO from the patched synthesis to
its GDS, 16 minutes of views and 35 minutes of sign-off with the own
checks beside it. Run 22, from an empty build folder on a new machine,
took 4 hours 39 minutes to release 1.0's last ECO pass (``make eco``), 1
hour 28 minutes for the ECO of the mended patch from its synthesis to its
GDS and the views (``make eco1-views``), and 36 minutes of sign-off with
the own checks beside it, 6 hours 43 minutes in all.
``make signoff-1.0`` builds and signs off release 1.0 alone. The thread
count is part of each stage's key, because the router's results depend on
it.

2 Release 1.0
=============

2.1 Release
-----------

Release 1.0 is commit ``55e6268``, which added the first version of this
note. The release 1.0 target was then ``make signoff``, and is now ``make
signoff-1.0``.

The released layout is that of run 13, ``make signoff THREADS=14`` on a
clean checkout of ``080f6e9`` with an empty build folder, which built every
stage from synthesis through the four ECO passes and the views. The run
record Run 13: the Clean Run of Release 1.0 describes it. Its layout is
equal to that of run 12, which sign-off had passed before.

Its verdicts:

- ``make signoff THREADS=14``: the sign-off step of run 13's first
  ``make signoff`` was stopped by the out-of-memory killer, caused by two
  more sign-off runs beside it. The same target, run again in the same
  checkout, kept all twelve stages by their keys and built nothing; its
  sign-off command gave SIGNOFF PASS (30 checks passed, the lock included,
  ``signoff/pending`` empty) and all seven own checks passed.
- ``signoff run signoff/walleye_teq.toml -j 6 -D variant=eco2 --release``
  on run 13's build at ``66c32e4``: SIGNOFF PASS, 30 checks passed, with
  the release bars, under which an open item fails.
- ``runs/signoff.csv`` was written by ``--record`` on run 12's layout
  (``14c2020``), and the record check of the ``--release`` run passed
  against it. Run 13's ``make signoff``, in its checkout of ``080f6e9``,
  compared with the record before it (run 7's figures) and passed within
  its 2% as well.

2.2 Contents
------------

=============================  ==============================================================
Part                           Contents
=============================  ==============================================================
RTL                            ``rtl/`` (RTL of ``3a3f1b9``, unchanged since), behavioural
                               SRAM and clock-gate models in ``sim/``
Reference model                ``model/``: bit-exact Python model, vector generator and its
                               tests; ``tests/cases/``: 32 generated frames
Benches                        ``tb/``: top-level bench, unit benches, gate-level benches
Constraints                    ``flow/constraints/walleye_teq.sdc`` (functional mode) and
                               ``flow/constraints/shift.sdc`` (scan shift)
Flow                           ``flow/``: ORFS configuration, fixed floorplan and outline,
                               power grid, scan stitching, stage hooks, the four ECO
                               passes, views and own checks; ``scripts/``: platform
                               derivation, checks and generators
Views                          ``views/walleye_teq.lef`` (seven-metal abstract with the M7
                               feed points), ``views/walleye_teq_ss.lib`` and
                               ``views/walleye_teq_ff.lib`` (timing models, functional
                               mode), all built by ``make views`` from the released layout.
                               The GDS, netlist, SPEF and SDC are rebuilt by ``make signoff``
                               into ``build/views`` and are not committed.
Sign-off configuration         ``signoff/walleye_teq.toml`` with the specification's limits
                               (``signoff/walleye_teq.limits.toml``), the feed points
                               (``signoff/feed_points.toml``), the view comparison
                               (``signoff/views.toml``) and an empty ``signoff/pending``
Documents                      Interface Specification (``doc/interface.rst``), Integration
                               Notes (``doc/integration.rst``), the Turbo Equalizer
                               Specification with the plan (``doc/plan.rst``), the Design
                               Review (``doc/design_review.rst``)
Run records                    ``runs/runs.rst`` (run table), one record per deciding run,
                               the layout picture, ``runs/signoff.csv``
=============================  ==============================================================

2.3 Figures
-----------

The figures below are sign-off's on the released layout, the worst of
every mode and corner where a check has several; the README's table gives
every target of the specification with its figure.

===================================  =========================  ==============================
Figure                               Limit                      Release 1.0
===================================  =========================  ==============================
Setup, ``clk_core`` at 943 ps        met at SS with OCV         +7.6 ps
Hold                                 met at every corner        +2.1 ps at FF
Port registers from the mean         47.2 ps                    30.0 ps at SS
Clock-pin slew                       60 ps at TT                49.7 ps
Slew, capacitance                    320 ps, Liberty limits     304.3 ps, 19.97 fF
Static drop                          3% per rail                2.032% VDD, 1.964% VSS
Workload power                       none; SRAM power assumed   176.16 mW
Die                                  79,000 to 80,000 um2       357.696 x 223.560 um
Synthesized cells                    300,000                    159,254
SLVT share                           25% of instances           17.04%
Frame interval                       2,048 cycles               2,048 cycles
DRC and LVS                          clean                      pass
===================================  =========================  ==============================

The function checks pass with them: the bench (16 of 16), coverage,
mutants, gate-level simulation (24 of 24), equivalence and the rtl check.

2.4 Open items
--------------

Two defects of the RTL are open in release 1.0. Release 1.1 mends both
(Turbo Equalizer Specification, section 15), and release 1.0's RTL and
layout are left as they are.

- At W = 8, window 7's forward acquisition runs its first 16 steps on
  samples of 0, because its first acquisition read is looked up in the cycle
  that takes the pass, before the pass's context is valid, and is never
  issued. Symbols 7,136 to 7,151 of every pass then enter the acquisition
  as 0 instead of the channel samples (Turbo Equalizer Specification,
  section 3.6). The decisions differ from the reference model only when
  those symbols decide the acquired start metrics, which random frames
  seldom show, but a frame with a strong run there and small samples
  around it can differ in over a hundred of its 900 beats.
- A register block reset (``rst_reg_n``) during a configuration transfer
  can change ``cfg_req`` and ``cfg_bus`` while the core copies the bus, so
  the core can take a configuration that was never written (for example
  LEVEL from the reset values and H1 from the write), against Interface
  Specification, section 7. The status snapshot has the same fault: after
  ``rst_reg_n``, a snapshot that the core is still writing can be copied.

Apart from these, the release leaves the following open. None is a failed
check; each is a limit of what was checked or a small margin.

- Margins: setup keeps +7.6 ps at SS and hold +2.1 ps at FF. The hold at
  the SRAM inputs (5.1 ps at FF) rests on the 50 ps hold time of the
  typical-only SRAM views (Integration Notes, section 10).
- SRAM views: the macros have typical views only, so the paths that touch
  them, the power and the static drop are estimates.
- Timing models: the FF model keeps the latest clock-to-output arc of
  ``dec_valid`` and ``smp_ready``, so hold at the parent on these outputs
  must be judged with the flat figures (Integration Notes, section 6.3).
  The models have no shift mode and no typical corner.
- Abstract: read back in OpenROAD only; no parent DRC or LVS was run with
  it.
- ECO: the first ECO pass stops twice in detailed routing on a pin access
  error (DRT-1231) and routes clean on its third attempt, which costs about
  13 minutes each time. The ECO's timing pass judges the buffers and nets
  that it adds without their wires, and its clock pass judges its changes
  on an estimate.
- What sign-off leaves out, as it says in its notes: its DRC deck ran on
  166 of the die's 828 windows and leaves out 16 rules that stock blocks
  break too; its LVS traces metal and vias to the cells' pins without
  device extraction (the kit has no LVS deck); its equivalence compares the
  functional mode only (``scan_en`` low) and not ``scan_out``; one set of
  RC rules serves both corners; the static drop assumes ideal supplies at
  the feed points; power leaves out glitches; the crossing check is
  structural only.

2.5 Rebuilding
--------------

``make signoff-1.0 THREADS=14`` on a clean checkout builds every result of
release 1.0 from the committed files: synthesis to GDS, the four ECO passes, the views, the
sign-off command and the own checks. Run 13 took 4 hours 13 minutes to the views and about 5 hours in all at
fourteen threads and about 20 GB of memory in detailed routing. The thread
count is part of each stage's key, because the router's results depend on
it. ``make ci`` is the shorter test that CI runs.
