# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout_1.1.png)

The picture is the routed design of release 1.1, release 1.0's layout with the SMP_STALLS ECO,
from run 15 (blue: SRAM macros, shaded: standard cells, orange: the 896 cells of the ECO, red: the
northeast keep-out). Release 1.0's picture is `runs/layout.png`.

## Status

**SIGNOFF PASS. Release 1.0 is commit `55e6268`** (tag `v1.0`; release note `doc/release.rst`).

Run 13 is `make signoff THREADS=14` (the release 1.0 target, now `make signoff-1.0`) on a clean
checkout of `080f6e9` with an empty `build/`. It
built every stage from synthesis through the four ECO passes and the views (06:40 to about 10:53
UTC on one machine). Its sign-off step was then stopped by the kernel's out-of-memory killer, caused by
two more sign-off runs started beside it on the same machine; its own checks ran and passed,
apart from `make check-ir`, which reads the sign-off report. `make signoff THREADS=14` was
run again in the same checkout: it kept all twelve stages by their keys and rebuilt nothing, its
sign-off command (`signoff run signoff/walleye_teq.toml -j 14 -D variant=eco2 --out
build/signoff/full`) gave SIGNOFF PASS with 30 checks passed, the lock included, and an empty
`signoff/pending`, and all seven own checks passed. `signoff run signoff/walleye_teq.toml -D
variant=eco2 --release` on run 13's build at `66c32e4` (the same sign-off inputs, the record of
`14c2020` included) gave SIGNOFF PASS with 30 checks passed. Record `runs/r13_clean_run.rst`.

Run 13 rebuilt the layout of run 12 exactly: every database from floorplan to the last ECO pass is
equal byte for byte, the GDS is the same layout (`scripts/gds_equal.py`), and the views are equal
(the SPEF apart from its date line). Run 12 (the same flow
stages, kept from run 9, with the ECO at `d6a30ae`) had passed sign-off too, and `--record` on its
layout wrote `runs/signoff.csv` (record `runs/r11_eco_estimate.rst`).

Release 1.1 adds the sample stall counter SMP_STALLS at 0x001C (ID 0x5445_5132) as a functional
ECO on release 1.0's final layout, and it is **not released yet**. Its specification (interface
sections 4.2 to 4.4), plan (specification section 15) and review (ECO-1 to ECO-8 in the design
review) are written, and the RTL and testbench changes are patches in `eco/` applied to a copy.
Run 15 (record `runs/r15_eco1_run.rst`) started `make signoff THREADS=14` on a clean checkout of
`bdeaab1` with an empty `build/`: it rebuilt release 1.0's layout in about four hours, and the ECO
then ran on that layout after three faults of the ECO scripts were fixed at commits `801ad19`,
`07f8fee` and `69d49d3`, and one of the generated `[frozen]` table at `a1b3474`. The timing pass, the views and the sign-off of the ECO's layout were run by
hand with the commands of `make signoff` at `a1b3474`, because the resumed build had lost the
stage keys of release 1.0's ECO passes. Its sign-off command (`signoff run
signoff/walleye_teq_eco1.toml -j 12`) passed 30 checks and failed only the record check, because
`runs/signoff.csv` held no figures of the ECO configuration before its first `--record`; all seven
own checks passed on the ECO's layout. `signoff run signoff/walleye_teq_eco1.toml -j 14 --record`
on the same layout and checkout then gave **SIGNOFF PASS** (30 checks passed; record not applicable,
since it wrote the 14 figures of `walleye_teq_eco1` to `runs/signoff.csv`). Release 1.1 still needs
one `make signoff` from an empty `build/` that goes through in one piece, and `--release` on the
ECO configuration.

The table gives each target of release 1.0 with its measured figure and the run that gave it.
Sign-off figures are those of run 13 (commit `080f6e9`) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench, RTL `3a3f1b9` |
| Function | bench, coverage, mutants, gate level | bench 16/16, coverage and mutants pass, gate-level runs 24/24, equivalence and rtl checks pass | sign-off, run 13 |
| clk_core setup | 943 ps at SS with OCV | +7.6 ps at SS (run 11: +6.0 ps; run 7 ECO: +10.5 ps) | sign-off, run 13 |
| Hold | met at every corner | +2.1 ps at FF, +9.3 ps at TT, +19.6 ps at SS | sign-off, run 13 |
| clk_reg | 5.0 ns | met | sign-off, run 13 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | met in the SDC's port timing; `clk_core` port registers at most 30.0 ps from the mean arrival at SS against 47.2 ps (25.6 ps at TT, 23.9 ps at FF; run 11: 51.8 ps at SS, 17 of 320 over) | sign-off, run 13 |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | 49.7 ps at TT on the register clock pins (sign-off); 64.4 ps at SS, 59.0 ps at TT, 57.0 ps at FF over all 25,341 clock-tree pins against 70 ps (`make check-clock-slew`) | sign-off and own check, run 13 |
| Slew | 320 ps, Liberty capacitance limits | 304.3 ps at SS worst, 0 pins over; 19.97 fF worst against 23.04 fF | sign-off electrical, run 13 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains (seven of 2,764 or 2,765 flops on `clk_core`, one of 170 on `clk_reg`) | sign-off, `make scan-shift` (8 chains pass), `make scan-shift-icarus` (8 chains pass), `make four-state` (passes), run 13 |
| SLVT share | at most 25% of instances | 17.04% (29,255 of 171,684 standard cells) | `make check-layout`, run 13 |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 13 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 13 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7 with no router marker; routing check passes | sign-off routing, run 13 |
| Static IR drop | 3% per rail | 2.032% VDD, 1.964% VSS at 176.2 mW (feed points every 10 x 15 um) | sign-off ir, `make check-ir`, run 13 |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 13 |
| DRC and LVS | clean | both pass | sign-off, run 13 |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 159,254 cells in the synthesized netlist (run 5's synthesis, unchanged), size check passes | sign-off size, run 13 |

Release 1.1's layout keeps every figure of release 1.0, as the table below gives (sign-off of run
15 at `a1b3474` against run 13; record `runs/r15_eco1_run.rst`).

| Figure | Release 1.0 (run 13) | Release 1.1 ECO (run 15) |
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

- The ECO's detailed routing stops on a pin access error (DRT-1231) at its third iteration, each
  time on a pin of an unchanged register, which keeps its preferred access point in the database.
  On run 9's routed layout the first ECO pass stops twice, on the same two pins in runs 9, 11, 12
  and 13 (`slot[1][4]` of two detector buffers), and the later passes not at all. Each stop is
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
- Setup keeps +7.6 ps at SS and hold +2.1 ps at FF on run 13: small margins. The hold at the SRAM
  inputs (5.1 ps at FF) rests on the typical-only SRAM views (integration notes, section 10).
- The scan shift runs in Verilator (two-state, flops started at random values) and in Icarus
  (four-state, `make scan-shift-icarus`, which sees an X or Z that leaves a chain); both are part
  of release 1.0's sign-off target (`make signoff-1.0`, which was `make signoff` then) and passed
  on run 13.
- Release 1.1: a `make signoff` from an empty `build/` that runs through in one piece (run 15
  needed four fixes and was finished by hand), `--release` on the ECO configuration, and the
  release note section are open. The patched testbench never sets bits 15
  to 31 of the stall count; `make eco1-proof` proves the counter's wrap and, for every bit, the
  snapshot copy and the read of 0x001C, but no simulation reads a count above about 31,000.
- Stage keys: ORFS merges the finish stage's GDS again whenever the finish target is asked for,
  so in a resumed checkout `base/6_final.gds` became newer than the ECO passes' results, and
  `scripts/stamps.py record` then removed the keys of the four ECO passes of release 1.0 (run 15).
  The finish stage's key now follows its database (`flow/stages.toml`); no resumed build has
  run with this change yet.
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
passed in 19.0 minutes (1,142 s). It runs the model's unit tests
and checks the committed vectors, the sign-off command's lock, design and bench checks of release
1.0, the ECO configuration's lock, design, bench, coverage and mutant checks on the patched copy
with the SMP_STALLS proofs, the flow through global placement with its constraint, macro and supply
checks, the floorplan check, and the early sign-off run on the placed database. Coverage and
mutants run on the patched copy only, which holds all of release 1.0's frozen RTL and testbench. The model tests and function checks run on four threads beside
the flow, which has two, and their log is kept in `build/ci`. The flow runs in the variant `ci` with
the floorplan, macros, pins, grid, scan and constraints of the base flow, but its global placement
leaves out the timing repair and its stages write no timing reports, so its database is not the one
that is signed off.

| Command | What it does |
|---|---|
| `make signoff` | release 1.1: release 1.0's layout when it is missing, the functional ECO (`make eco1`), its views, the ECO configuration's sign-off and the own checks (hours) |
| `make signoff-1.0` | release 1.0: every stage to GDS, its ECO passes, the views, the sign-off command and the own checks (hours) |
| `make eco1-src`, `make eco1-synth`, `make eco1`, `make eco1-views`, `make eco1-proof` | release 1.1: the patched copy in `build/eco1/src`, its synthesis, the two ECO passes on release 1.0's final layout, their views, the SMP_STALLS wrap, snapshot and read proofs |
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
| `eco/` | release 1.1: RTL and testbench patches, the patched design's description, the SMP_STALLS proofs |
| `signoff/` | locked limits, sign-off configurations of release 1.0 and of the release 1.1 ECO, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout pictures |
| `views/` | LEF abstract and SS and FF Liberty of release 1.0, written by `make views`; those of release 1.1 in `views/release1.1`, written by `make eco1-views` |
