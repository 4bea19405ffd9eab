==========================
Walleye-TEQ Release 1.0
==========================

1 Release
=========

Release 1.0 of the Walleye-TEQ block is the commit that adds this note
to the repository. It hands the block to chip integration as one hardened
macro, ``walleye_teq``, closed flat in ASAP7 on the seven metals M1 to M7
at 1.06 GHz, with 22 SRAM macros.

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

2 Contents
==========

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

3 Figures
=========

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

4 Open items
============

The release leaves the following open. None is a failed check; each is a
limit of what was checked or a small margin.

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

5 Rebuilding
============

``make signoff THREADS=14`` on a clean checkout builds every result from
the committed files: synthesis to GDS, the four ECO passes, the views, the
sign-off command and the own checks. Run 13 took 4 hours 13 minutes to the views and about 5 hours in all at
fourteen threads and about 20 GB of memory in detailed routing. The thread
count is part of each stage's key, because the router's results depend on
it. ``make ci`` is the shorter test that CI runs.
