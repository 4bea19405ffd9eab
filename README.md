# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout_1.1.png)

The picture is the routed design of release 1.1 before the mends, release 1.0's layout with the SMP_STALLS ECO,
from run 15, which run 16 rebuilt byte for byte (blue: SRAM macros, shaded: standard cells, orange: the 896 cells of the ECO, red: the
northeast keep-out). Release 1.0's picture is `runs/layout.png`.

## Status

**Release 1.1 is not signed off at this commit.** Its patch now also mends two faults of release
1.0's RTL: window 7's first forward acquisition read at W = 8 was never issued, and a register
block reset could change the configuration bus and toggle under the core's copy (and the status
snapshot likewise). The mended patch has passed its function checks, but its ECO has not been laid
out yet, so it has no layout, views or sign-off (section Open). Release 1.0 stays signed off by
`make signoff-1.0` (run 13, `080f6e9`; `--release` passed), and its release note lists both
faults as open.

The function checks of the mended patch pass (record `runs/r17_mends.rst`): the ECO
configuration's bench (16 of 16, with 14 new model frames on every window's acquisition words),
coverage and mutants (`signoff run signoff/walleye_teq_eco1.toml --only
lock,design,bench,coverage,mutants`, one survivor answered by a unit run), the crossing unit runs
with 40 to 900 ps on every crossing bit at 943 to 6,000 ps `clk_core` (`make eco1-units`), a PDR
proof of both handshakes with free clocks and resets (`make eco1-handshake`), and the SMP_STALLS
proofs (`make eco1-proof`). The new tests fail on the patch without the mends, and the handshake
proof fails four of its six properties there.
`make ci` passed on a clean clone of `82596ad` with an empty HOME in 25.9 minutes.

Release 1.0's layout was built again from an empty build folder in run 17 (`make eco
THREADS=14`, `8ea267a`), as the start of the mended ECO. Its flow stages gave the figures of runs 9
to 16 (-16.56 ps before the ECO passes, no overflow, no router marker), its first ECO pass
(`eco_clock`) routed on its third attempt after the two usual DRT-1231 stops, and it was stopped in
the second pass to land these results.

Before the mends, release 1.1's patch (SMP_STALLS only, commit `2f37c58`) was laid out and signed
off in run 16: one clean `make signoff THREADS=14` gave **SIGNOFF PASS** with 31 checks passed and
all seven own checks (record `runs/r16_clean_run.rst`). The table and the views in
`views/release1.1` are of that layout, not of the mended patch.

Release 1.1 adds the sample stall counter SMP_STALLS at 0x001C (ID 0x5445_5132) as a functional
ECO on release 1.0's final layout, with the two mends. Its specification (interface sections 4.2
to 4.4), plan (specification section 15) and review (ECO-1 to ECO-8 in the design review) are in
`doc/`, and the RTL and testbench changes are patches in `eco/` applied to a copy, so release
1.0's RTL, tests and scripts are unchanged.

The table gives each target with its measured figure on release 1.1's layout before the mends and
the run that gave it. Sign-off figures are those of run 16 (commit `2f37c58`) on the ECO's layout,
and release 1.0's figure from run 13 follows in parentheses where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench on the patched RTL, run 16 |
| Function | bench, coverage, mutants, gate level | bench 16/16, 100% lines and 99.8% branches, mutants pass, gate-level runs 24/24, equivalence and rtl checks pass against the patched RTL; `make eco1-proof` proves the counter's wrap, snapshot and read | sign-off, run 16 |
| clk_core setup | 943 ps at SS with OCV | +7.6 ps at SS | sign-off, run 16 |
| Hold | met at every corner | +2.1 ps at FF, +9.3 ps at TT, +19.6 ps at SS | sign-off, run 16 |
| clk_reg | 5.0 ns | met | sign-off, run 16 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | met in the SDC's port timing; `clk_core` port registers at most 29.8 ps from the mean arrival at SS against 47.2 ps (30.0 ps) | sign-off, run 16 |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | 49.7 ps at TT on the register clock pins (sign-off); 64.4 ps at SS, 59.0 ps at TT, 57.0 ps at FF over all 25,438 clock-tree pins against 70 ps (`make check-clock-slew`) | sign-off and own check, run 16 |
| Slew | 320 ps, Liberty capacitance limits | 304.3 ps at SS worst, 0 pins over; 19.97 fF worst against 23.04 fF | sign-off electrical, run 16 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains: 2,781, 2,781, 2,781, 2,780 and three of 2,764 flops on `clk_core`, one of 202 on `clk_reg` (seven of 2,764 or 2,765 and one of 170) | sign-off, `make scan-shift`, `make scan-shift-icarus` (8 chains pass each), `make four-state` (passes), run 16 |
| SLVT share | at most 25% of instances | 17.02% (29,328 of 172,359 standard cells; 17.04%) | `make check-layout`, run 16 |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 16 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 16 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7 with no router marker; routing check passes | sign-off routing, run 16 |
| Static IR drop | 3% per rail | 2.029% VDD, 1.962% VSS at 176.2 mW, feed points every 10 x 15 um (2.032%, 1.964%) | sign-off ir, `make check-ir`, run 16 |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 16 |
| DRC and LVS | clean | both pass | sign-off, run 16 |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 159,756 cells in the patched synthesis (159,254), size check passes | sign-off size, run 16 |
| ECO goals | none in the specification; the plan's | 0 cells moved, 896 added (goal 1,150), 221 removed, 4,254 nets rerouted (goal 35,000) | sign-off frozen and goals, run 16 |

Release 1.1's layout keeps every figure of release 1.0, as the table below gives (sign-off of run
16 at `2f37c58` against run 13; records `runs/r16_clean_run.rst` and `runs/r13_clean_run.rst`).

| Figure | Release 1.0 (run 13) | Release 1.1 (run 16) |
|---|---|---|
| Setup at SS, hold at FF | +7.6 ps, +2.1 ps | +7.6 ps, +2.1 ps |
| Port registers from the mean at SS | 30.0 ps | 29.8 ps |
| Clock slew, sign-off at TT and own check at SS | 49.7 ps, 64.4 ps | 49.7 ps, 64.4 ps (25,438 pins) |
| Worst slew, capacitance | 304.3 ps, 19.97 fF | 304.3 ps, 19.97 fF |
| Static drop VDD, VSS | 2.032%, 1.964% | 2.029%, 1.962% |
| SLVT share | 17.04% | 17.02% |
| DRC, LVS, stack, keep-out, pin edges | pass | pass |
| Bench, coverage, mutants, gate level, equiv, rtl | pass (release RTL) | pass (patched RTL; bench 16/16, 100% lines, 99.8% branches, gate level 24/24) |
| Scan chains | 7 x 2,764 or 2,765, 1 x 170 | 2,781, 2,781, 2,781, 2,780, 3 x 2,764, 202 |
| Frozen layout | n/a | 0 cells moved, 896 added (goal 1,150), 221 removed, 4,254 nets rerouted (goal 35,000) |

## Open

- Release 1.1 with the mends: the patched synthesis, the two ECO passes, the views, the ECO
  configuration's sign-off and the own checks have not run on the mended patch, and `--record` and
  `--release` follow them. The dry cone analysis on the two synthesized netlists gives 99 new
  registers, 642 cone cells and 73 changed registers (goals `cells_added` 1,300, `nets_rerouted`
  39,000, specification section 15.7). The committed `views/release1.1` and
  `signoff/walleye_teq_eco1_frozen.toml` are of run 16's layout and will change with it.
- The mends' residual cases: the handshake proof models ideal two-stage synchronizers, and a
  synchronizer that resolves a cycle late is covered by the unit runs with delays only. The
  top-level acquisition frames run at W = 8 only. The runs of -20, +12 and -12 on window 7's first
  acquisition word change no decision when that word is lost, so they stand as decode checks.
- The ECO's detailed routing stops on a pin access error (DRT-1231) at its third iteration, each
  time on a pin of an unchanged register, which keeps its preferred access point in the database.
  On run 9's routed layout the first ECO pass stops twice, on the same two pins in runs 9 to
  16 (`slot[1][4]` of two detector buffers), and the later passes not at all. Each stop is
  followed by another attempt with the nets of the named cell taken up, which then routes to no
  marker, at the cost of about 13 minutes per attempt at fourteen threads.
- The ECO's timing pass judges the buffers and nets that it adds without their wires. Its second
  pass and the size steps on the extraction cover this on run 13, where the last slew pin is at
  304.3 ps against 320 ps.
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 6.3).
- The clock pass's arrivals after its changes are estimates: the extraction plus the change of
  the placement estimate of all nets. On runs 12 and 13 the first pass judged +34.9 ps at the latest port
  register and routed to +36.1 ps, the second judged +32.2 ps and routed to +32.6 ps.
- Setup keeps +7.6 ps at SS and hold +2.1 ps at FF on runs 13 and 16: small margins. The hold at the SRAM
  inputs (5.1 ps at FF) rests on the typical-only SRAM views (integration notes, section 10).
- The scan shift runs in Verilator (two-state, flops started at random values) and in Icarus
  (four-state, `make scan-shift-icarus`, which sees an X or Z that leaves a chain); both are part
  of release 1.0's sign-off target (`make signoff-1.0`, which was `make signoff` then) and passed
  on run 13.
- Release 1.1: the patched testbench never sets bits 15 to 31 of the stall count; `make
  eco1-proof` proves the counter's wrap and, for every bit, the snapshot copy and the read of
  0x001C, but no simulation reads a count above about 31,000. The `dec_valid` port's setup slack
  in flat timing fell from 48.8 to 30.6 ps at SS (integration notes, section 12.2). Two survivors
  of a second draw of the mutant check are argued equivalent from port traces, not proved.
- Stage keys: ORFS merges the finish stage's GDS again whenever the finish target is asked for,
  so in a resumed checkout `base/6_final.gds` became newer than the ECO passes' results, and
  `scripts/stamps.py record` then removed the keys of the four ECO passes of release 1.0 (run 15).
  The finish stage's key now follows its database (`flow/stages.toml`, after run 16's commit);
  no resumed build has run with this change yet.
- The timing pass judges the buffers it adds on the extraction of the first pass, in which the
  nets it splits keep their old parasitics, so its own slew and setup figures on those nets are
  estimates until the layout is extracted again.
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
of `82596ad` in 25.9 minutes with an empty HOME, beside run 17 at fourteen threads. It runs the
model's unit tests
and checks the committed vectors, the sign-off command's lock, design and bench checks of release
1.0, the ECO configuration's lock, design, bench, coverage and mutant checks on the patched copy
with the SMP_STALLS proofs, the crossing unit runs and the handshake proof, the flow through
global placement with its constraint, macro and supply
checks, the floorplan check, and the early sign-off run on the placed database. Coverage and
mutants run on the patched copy only, which holds all of release 1.0's frozen RTL and testbench. The model tests and function checks run on four threads beside
the flow, which has two, and their log is kept in `build/ci`. The flow runs in the variant `ci` with
the floorplan, macros, pins, grid, scan and constraints of the base flow, but its global placement
leaves out the timing repair and its stages write no timing reports, so its database is not the one
that is signed off. Each of these eleven steps records its result, and `make ci` closes on one
line with the number of steps passed and failed (`ci: 11 passed, 0 failed`).

| Command | What it does |
|---|---|
| `make signoff` | release 1.1: release 1.0's layout when it is missing, the functional ECO (`make eco1`), its views, the ECO configuration's sign-off and the own checks (hours) |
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
