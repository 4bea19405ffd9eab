# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout_1.1.png)

The picture is the routed design of release 1.1 from run 22 (blue: SRAM macros, shaded: standard
cells, orange: the 1,954 cells that the ECO added, red: the northeast keep-out). Release 1.0's
picture is `runs/layout.png`.

## Status

**Release 1.1 is signed off on run 22's layout, which holds the mends of the three reset faults
of the register crossings.** Run 22 rebuilt release 1.0's layout from an empty build folder
(`make eco THREADS=14` at `3249285`, whose stages gave the databases of runs 17, 18 and 21 by hash)
and laid out the ECO of the mended patch at `be107a2` (`make eco1-views THREADS=14`, then `make
signoff THREADS=14 SIGNOFF_FLAGS=--release`). On that build, at `444210c`, `signoff run
signoff/walleye_teq_eco1.toml -j 14 --record` gave **SIGNOFF PASS** with 30 checks passed (the
record is written, not compared, in such a run) and wrote run 22's figures to `runs/signoff.csv`;
`signoff run signoff/walleye_teq_eco1.toml -j 14 --release` on the same build then gave **SIGNOFF
PASS** with 31 checks passed, the record among them, under the release bars. The seven own checks that ran beside run 22's `make signoff` passed
(stack, layout, clock slew, scan shift in Verilator and in Icarus, four-state, IR); that `make
signoff` itself ended in SIGNOFF FAIL only on two pending rows left without a failure under them
and on the record of the layout before (record `runs/r22_eco_placement.rst`). Release 1.0 stays
signed off by `make signoff-1.0` (run 13, `080f6e9`; `--release` passed), and its release note
lists its two faults as open.

The three faults that the mends answer all come at the start of a reset. A status read could
return a snapshot that the core never took for its request, when the core acknowledged the
request in reset, or when the asynchronous fall of the core reset reached the snapshot's valid
flag and the bus's load enables on opposite sides of the acknowledging edge. A register block
reset that fell just before a launch edge could send the core a configuration that was part old
and part new. The RTL mends all three (`3af5823`, `5d9b9bb` and `ae0a1d3`, with the valid flag sampled only
while a request is pending since `be9954c`; specification section 15.6). Run 18's layout (`b086c4b`), signed off before, does not hold them.

Release 1.1 adds the sample stall counter SMP_STALLS at 0x001C (ID 0x5445_5132) and mends two
faults of release 1.0's RTL: window 7's first forward acquisition read at W = 8 was never issued,
and a register block reset could change the configuration bus and toggle under the core's copy
(and the status snapshot likewise). Both are made as one functional ECO on release 1.0's final
layout. Its specification (interface sections 4.2 to 4.4 and 6.2), plan (specification section
15) and review (ECO-1 to ECO-8 in the design review) are in `doc/`, and the RTL and testbench
changes are patches in `eco/` applied to a copy, so release 1.0's RTL, tests and scripts are
unchanged.

The mends' own checks pass (records `runs/r17_mends.rst` and `runs/r22_eco_placement.rst`): the ECO
configuration's bench (16 of 16, with 14 model frames on every window's acquisition words), the
crossing unit runs with 40 to 900 ps on every crossing bit at 943 to 6,000 ps `clk_core` and with
resets timed 1 to 30 ps before the acknowledging, launch and copy edges under reset-net skew
(`make eco1-units`), a PDR proof of both handshakes with free clocks and resets, again with late
synchronizer resolution (`make eco1-handshake`), and the SMP_STALLS proofs (`make eco1-proof`).
The new tests fail on the patch without the mends, and the handshake proof fails four of its six
properties there.

The table gives each target with its measured figure on release 1.1's layout and the run that
gave it. Sign-off figures are those of run 22 (the `--record` run at `444210c` on run 22's build),
and release 1.0's figure from run 13 follows in parentheses where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame in every bench run that measures it (workload and half-rate input) | sign-off bench on the patched RTL, run 22 |
| Function | bench, coverage, mutants, gate level | bench 16/16, 100% lines and 99.8% branches, mutants pass (one survivor, see Open), gate-level runs 24/24, equivalence and rtl checks pass against the patched RTL; `make eco1-proof`, `make eco1-handshake` and `make eco1-units` pass | sign-off, run 22; own targets on the mended patch (records of runs 20 and 22) and `make ci` |
| clk_core setup | 943 ps at SS with OCV | +5.67 ps at SS (+7.6 ps) | sign-off, run 22 |
| Hold | met at every corner | +2.1 ps at FF, +9.3 ps at TT, +19.5 ps at SS | sign-off, run 22 |
| clk_reg | 5.0 ns | met | sign-off, run 22 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | met in the SDC's port timing (`dec_valid` +30.1 ps at SS); `clk_core` port registers at most 30.3 ps from the mean arrival at SS against 47.2 ps (30.0 ps) | sign-off, run 22 |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | 49.96 ps at TT on the register clock pins (sign-off; 49.7 ps); 64.4 ps at SS, 59.0 ps at TT, 57.0 ps at FF over all 25,442 clock-tree pins against 70 ps (`make check-clock-slew`) | sign-off and own check, run 22 |
| Slew | 320 ps, Liberty capacitance limits | 304.6 ps at SS worst, 0 pins over (304.3 ps); 19.97 fF worst against 23.04 fF | sign-off electrical, run 22 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains: four of 2,781 and three of 2,764 flops on `clk_core`, one of 205 on `clk_reg` (seven of 2,764 or 2,765 and one of 170) | sign-off, `make scan-shift`, `make scan-shift-icarus` (8 chains pass each), `make four-state` (passes), run 22 |
| SLVT share | at most 25% of instances | 16.95% (29,302 of 172,864 standard cells; 17.04%) | `make check-layout`, run 22 |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 22 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 22 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7 with no router marker; routing check passes | sign-off routing, run 22 |
| Static IR drop | 3% per rail | 2.030% VDD, 1.962% VSS at 176.2 mW, feed points every 10 x 15 um (2.032%, 1.964%) | sign-off ir, `make check-ir`, run 22 |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 22 |
| DRC and LVS | clean | both pass | sign-off, run 22 |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 159,758 cells in the patched synthesis (159,254), size check passes | sign-off size, run 22 |
| ECO goals | none in the specification; the plan's | 0 cells moved, 1,954 added (goal 2,100), 774 removed, 5,918 nets rerouted (goal 63,000) | sign-off frozen and goals, run 22 |

Release 1.1's layout keeps the targets of release 1.0 with the figures below (sign-off of run 22
against run 13; records `runs/r22_eco_placement.rst` and `runs/r13_clean_run.rst`).

| Figure | Release 1.0 (run 13) | Release 1.1 (run 22) |
|---|---|---|
| Setup at SS, hold at FF | +7.6 ps, +2.1 ps | +5.67 ps, +2.1 ps |
| Port registers from the mean at SS | 30.0 ps | 30.3 ps |
| Clock slew, sign-off at TT and own check at SS | 49.7 ps, 64.4 ps | 49.96 ps, 64.4 ps (25,442 pins) |
| Worst slew, capacitance | 304.3 ps, 19.97 fF | 304.6 ps, 19.97 fF |
| Static drop VDD, VSS | 2.032%, 1.964% | 2.030%, 1.962% |
| SLVT share | 17.04% | 16.95% |
| DRC, LVS, stack, keep-out, pin edges | pass | pass |
| Bench, coverage, mutants, gate level, equiv, rtl | pass (release RTL) | pass (patched RTL; bench 16/16, 100% lines, 99.8% branches, gate level 24/24) |
| Scan chains | 7 x 2,764 or 2,765, 1 x 170 | 4 x 2,781, 3 x 2,764, 205 |
| Frozen layout | n/a | 0 cells moved, 1,954 added (goal 2,100), 774 removed, 5,918 nets rerouted (goal 63,000) |

The worst setup path of release 1.1 (`u_ctrl.sphase[0]` to `u_pdec.u_row.decide_hold[355]`) is a
release path of the row decoder, 1.9 ps below release 1.0's worst. Its start register drives the
mends' new cones through one load buffer of the timing pass, a sixth load of 0.8 fF that slows it
by 1.3 ps and the next buffer by 1.0 ps (`scripts/trace_path.tcl` on both layouts: +8.73 to +5.67
ps, record `runs/r22_eco_placement.rst`).

## Open

- Release 1.1's sign-off passes in `signoff run` with `--record` and with `--release` on run 22's
  build at `444210c`; `make signoff` itself has not been run again since those pending rows were
  removed. With the mends, 606 endpoints lie under the SDC's exceptions against 602 before; which
  four are new was not traced.
- The handshake proof applies each reset to every flop at the same instant, so it does not see a
  reset fall that two flops take on opposite sides of one edge. The unit runs model it by forcing
  the flops that take it late, at the snapshot's acknowledging edge and at the configuration's
  launch and copy edges. The other flops that sample a reset as data (`reg_ack`, `reg_rdata`, the
  register fields, the counters) always take the simulator's side there.
- The mends' residual cases: the faulty clear of a toggle left at 1 passes every property of the
  handshake proof and is caught by the unit runs only, and the sign-off mutant check keeps its
  mutant (`~cfg_pending` stuck at 1 in `u_regs.cfg_clear`) as a survivor, since at the top-level
  bench's ports it shows only through the timing of a late acknowledge. The top-level
  acquisition frames run at W = 8 only. The runs of -20, +12 and -12 on window 7's first
  acquisition word change no decision when that word is lost, so they stand as decode checks.
- The times after a reset with one late resolution at every synchronizer (Interface
  Specification, sections 4.3 and 6.3) are bounds derived by counting the handshakes' edges in
  the RTL (integration notes, section 5). No committed testbench measures them; the crossing unit
  runs check the handshake rules under random late resolution, not the times.
- The ECO's detailed routing stops on a pin access error (DRT-1231) at its third iteration, each
  time on a pin of an unchanged register, which keeps its preferred access point in the database.
  On run 9's routed layout the first ECO pass stops twice, on the same two pins in runs 9 to
  22 (`slot[1][4]` of two detector buffers), and the later passes not at all (nor the passes of
  release 1.1 in runs 16, 18 and 22). Each stop is followed by another attempt with the nets of
  the named cell taken up, which then routes to no marker, at the cost of about 13 minutes per
  attempt at fourteen threads.
- The ECO's timing passes judge the buffers and nets that they add without their wires. The
  second pass and the size steps on the extraction cover this: on run 13 the last slew pin is at
  304.3 ps against 320 ps, and on run 22 release 1.1's second timing pass found nothing to change
  and the last slew pin is at 304.6 ps. Release 1.1's fan-out tree is cut by placement alone (16
  pins within 60 um per net).
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 6.3).
- The clock pass's arrivals after its changes are estimates: the extraction plus the change of
  the placement estimate of all nets. On runs 12 and 13 the first pass judged +34.9 ps at the latest port
  register and routed to +36.1 ps, the second judged +32.2 ps and routed to +32.6 ps.
- Setup keeps +7.6 ps at SS on run 13 and +5.67 ps on run 22, and hold +2.1 ps at FF on both:
  small margins. The hold at the SRAM inputs (5.1 ps at FF on run 13) rests on the typical-only
  SRAM views (integration notes, section 10).
- The scan shift runs in Verilator (two-state, flops started at random values) and in Icarus
  (four-state, `make scan-shift-icarus`, which sees an X or Z that leaves a chain); both passed on
  run 13's layout in `make signoff-1.0` and on run 22's in `make signoff`.
- Release 1.1: the patched testbench never sets bits 15 to 31 of the stall count; `make
  eco1-proof` proves the counter's wrap and, for every bit, the snapshot copy and the read of
  0x001C, but no simulation reads a count above about 31,000. The `dec_valid` port's setup slack
  in flat timing fell from 46.6 to 29.6 ps at SS (integration notes, section 12.2). Two survivors
  of a second draw of the mutant check are argued equivalent from port traces, not proved.
- Sign-off's own notes list what it leaves out: its DRC deck runs on 166 of the die's 828 windows
  (the default draw and a second one, `--seed 2` on run 12's layout, passed), its LVS traces
  metal to the cells' pins without device extraction (the kit has no LVS deck), and its
  equivalence compares the functional mode only. The release note lists them all.

## Use

The test command, which CI runs on a clean checkout:

    make ci

On a clean checkout of commit `55e6268` (release 1.0) it passed in 9.1 minutes with six threads and
an empty HOME (37 minutes before these CI settings). With the checks of release 1.1 it passed on a
clean checkout of `441c805` in 19.3 minutes with an empty HOME, while run 14 used fourteen of the
machine's fifteen cores beside it (22.0 minutes at `1544b06` and 23.6 at `1c86911`, which also ran
release 1.0's coverage and mutants). CI's own run of `bdeaab1`
passed in 19.0 minutes (1,142 s). With the tests and proof of the mends it passed on a clean clone
of `82596ad` in 25.9 minutes with an empty HOME, beside run 17 at fourteen threads, and with its
count line on a clean clone of `a964155` in 28.4 minutes beside run 18. With each step's output
in its own log and the late handshake tasks it passed on a clean clone of `15266ec` in 32.1 minutes
with an empty HOME, and at `d498b54`, with release 1.1 signed off on run 22's layout, in 23.5 minutes
with an empty HOME. It runs the
model's unit tests
and checks the committed vectors, the sign-off command's lock, design and bench checks of release
1.0, the ECO configuration's lock, design, bench, coverage and mutant checks on the patched copy
with the SMP_STALLS proofs, the crossing unit runs and the handshake proof, the flow through
global placement with its constraint, macro and supply
checks, the floorplan check, and the early sign-off run on the placed database. Coverage and
mutants run on the patched copy only, which holds all of release 1.0's frozen RTL and testbench. The model tests and function checks run on four threads beside
the flow, which has two. The flow runs in the variant `ci` with
the floorplan, macros, pins, grid, scan and constraints of the base flow, but its global placement
leaves out the timing repair and its stages write no timing reports, so its database is not the one
that is signed off. Each of these eleven steps writes its own log in `build/ci` and records its
result. `make ci` prints the summary lines of each step and the tail of the log of any step that
failed, and closes on one line with the number of steps passed and failed (`11 passed, 0 failed`).

| Command | What it does |
|---|---|
| `make signoff` | release 1.1: release 1.0's layout when it is missing, the functional ECO (`make eco1`), its views, the ECO configuration's sign-off and the own checks (6 hours 43 minutes at fourteen threads from an empty build folder, run 22) |
| `make signoff-1.0` | release 1.0: every stage to GDS, its ECO passes, the views, the sign-off command and the own checks (hours) |
| `make eco1-src`, `make eco1-synth`, `make eco1`, `make eco1-views`, `make eco1-proof` | release 1.1: the patched copy in `build/eco1/src`, its synthesis, the two ECO passes on release 1.0's final layout, their views, the SMP_STALLS wrap, snapshot and read proofs |
| `make eco1-units`, `make eco1-handshake` | release 1.1: the crossing unit runs with wire delays and their faulty copies, and the PDR proof of both crossing handshakes |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | the sign-off command's lock, design and bench checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the layout flow by stage, each stage saved under `build/flow` |
| `make stamps-status` | the stages of `flow/stages.toml` with the state of their keys |
| `make eco` | ECO on the routed database in four passes (clock nets twice, then slew, setup and hold twice), flow variants `eco_clock`, `eco_clock2`, `eco` and `eco2` |
| `make views` | GDS, LEF abstract, SS and FF Liberty, netlist, SPEF and SDC in `build/views`, checked against the layout, LEF and Liberty copied to `views/` |
| `make check-stack`, `make check-layout`, `make check-ir`, `make check-clock-slew` | own checks of the GDS, the final layout, the drop figures and the clock-path slew at SS, TT and FF |
| `make scan-shift`, `make scan-shift-icarus`, `make four-state` | scan shift through every chain (two-state and four-state), four-state run after reset |
| `make feed-points` | regenerates `signoff/feed_points.toml` from the floorplan |
| `make ci-place`, `make check-floorplan` | synthesis through global placement with its checks, floorplan check |

The build folder `build/` is created by the first command. A kept `build/` resumes in a fresh
checkout: each stage of `flow/stages.toml` (the seven flow stages, the four ECO passes and the
views) records a key of the content of its inputs, the thread count and the dont-use list when it
finishes (`scripts/stamps.py`), and before the flow runs, the results of every stage whose key
still matches are dated after the checkout, so that make rebuilds from the first stage whose
inputs changed in content rather than in date. `make stamps-status` lists the stages, and
`make stamps-test` tests the keys on a toy build of two stages. The thread count is part of the
key, because the router's results depend on it: resume with the `THREADS` of the interrupted run. Tools needed, all installed on the
machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with read_slang), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy. The vectors depend on NumPy's random generator streams (NumPy 2.4).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros and the clock gate |
| `model/` | bit-exact Python reference model, vector generator and model tests |
| `tests/cases/` | generated vectors (32 frames) |
| `tb/` | top-level testbench, unit testbenches (`tb/unit`) and gate-level benches (`tb/gate`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, scan, stage hooks, ECO, views and check targets |
| `scripts/` | seven-metal platform derivation, floorplan and layout checks, stack, IR and clock-slew checks, grid study, feed points, M6 track count, view checks, gate-level netlist and cell models, layout picture |
| `eco/` | release 1.1: RTL and testbench patches, the patched design's description, the acquisition frames (`eco/cases`, generated by `eco/gen_acquisition.py`), the SMP_STALLS and handshake proofs |
| `signoff/` | locked limits, sign-off configurations of release 1.0 and of the release 1.1 ECO, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout pictures |
| `views/` | LEF abstract and SS and FF Liberty of release 1.0, written by `make views`; those of release 1.1 in `views/release1.1`, written by `make eco1-views` |
