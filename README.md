# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout.png)

The picture is the routed design of run 7 after its ECO (blue: SRAM macros, shaded: standard cells,
red: the northeast keep-out).

## Status

The last layout that sign-off judged is run 7 (RTL `3a3f1b9`, synthesis of `cd86175`, two-cut rail via stacks of
`7ff9857`, clock-tree stage of `905095c`) after the four ECO passes of `make eco` (flow variants
`eco_clock`, `eco_clock2`, `eco`, `eco2`) with the scripts of `ce5ce43`. The sign-off command judged
it in full with `signoff run signoff/walleye_teq.toml -j 8 --record` (variant `eco2`): **SIGNOFF
PASS**, 29 checks pass, with an empty `signoff/pending`, and a second whole run with the release
bars (`--release`) passed too (30 checks, the record compared). The own checks pass on the same layout. Its
record is `runs/r07_eco_rebuild.rst`; the first build of the ECO is in `runs/r07_routed_eco.rst` and
runs 6 and 7 in `runs/r06_port_registers.rst`. The RTL was frozen at `aff83f8` and changed once, at
`3a3f1b9`, to remove constant and duplicate detector registers that the rtl check's report listed.

The design is **not yet signed off**. Sign-off is one `make signoff` from a clean checkout with an
empty `build/`. Run 8 (`f12f8a0`) and run 9 (`6d3d328`) started from nothing, and each was stopped
at a miss whose cause is now fixed: the clock repair's chains of repeaters (`257e7ed`) and late
leaf nets of the output packer (`1d82b24`); record `runs/r08_clean_runs.rst`. Run 9's seven flow
stages are kept by their content keys, and run 11, `make signoff THREADS=14` in a fresh clone of
`5ae448d` on that build, ran the four ECO passes, the views, sign-off and the own checks: **SIGNOFF
FAIL** on one item of 29, the port-register spread (`port_skew/func/SS/clk_core` 51.8 ps against
47.2 ps, 17 of 320 over), with setup +6.0 ps, hold +1.9 ps and every other item passing. The
ECO's first clock pass had split a clock net above the sample buffer's entry gates, which made
their 192 port registers 24 ps later, and its second pass loaded the entry gates' root nets,
which made their other leaves 8 to 18 ps later. From `d6a30ae` the clock pass judges its changes
on the extracted arrivals plus the change of the placement estimate, repairs slew before it moves
registers, sizes up instead of splitting above late port registers, and undoes moves that make
port registers below their new net later; a dry run on run 9's routed layout gave -28.2 to
+34.9 ps, none over (record `runs/r11_eco_estimate.rst`). Run 12, `make signoff THREADS=14` in a
fresh clone of `d6a30ae` on a copy of run 9's flow stages, was running its ECO when this README
was written; no figure of runs 8 to 12 is in the table below.

The table gives each target with its measured figure and the run that gave it. Sign-off figures
are those of run 7 after the ECO (commit `ce5ce43`) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench, RTL `3a3f1b9` |
| Function | bench, coverage, mutants, gate level | bench 16/16, coverage and mutants pass, gate-level runs 24/24, equivalence and rtl checks pass | sign-off, run 7 ECO |
| clk_core setup | 943 ps at SS with OCV | +10.5 ps at SS (run 7 before the ECO: -5.1 ps) | sign-off, run 7 ECO |
| Hold | met at every corner | +2.0 ps at FF, +7.5 ps at TT, +14.2 ps at SS (run 7: -16.1 ps at FF on 30 endpoints) | sign-off, run 7 ECO |
| clk_reg | 5.0 ns | met | sign-off, run 7 ECO |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | met in the SDC's port timing (worst `dec_ready`, +24.0 ps setup at SS); `clk_core` port registers at most 33.3 ps from the mean arrival at SS against 47.2 ps (23.6 ps at TT, 20.7 ps at FF) | sign-off, run 7 ECO |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | 43.6 ps at TT on the register clock pins (sign-off; run 7: 100.6 ps); 60.6 ps at SS, 52.9 ps at TT, 51.8 ps at FF over all 25,367 clock-tree pins (`make check-clock-slew`; run 7: 140.6 ps at SS) | run 7 ECO |
| Slew | 320 ps, Liberty capacitance limits | 312.3 ps at SS worst, 0 pins over; 19.5 fF worst against 23.04 fF (run 7: 27 pins over, 330.8 ps) | sign-off electrical, run 7 ECO |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains (seven of 2,764 or 2,765 flops on `clk_core`, one of 170 on `clk_reg`) | sign-off, `make scan-shift` (8 chains pass), `make four-state` (passes), run 7 ECO |
| SLVT share | at most 25% of instances | 16.97% (29,255 of 172,388 standard cells) | `make check-layout`, run 7 ECO |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 7 ECO |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 7 ECO |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7 with no router marker; routing check passes | sign-off routing, run 7 ECO |
| Static IR drop | 3% per rail | 1.965% VDD, 1.965% VSS at 176.3 mW (feed points every 10 x 15 um) | sign-off ir, `make check-ir`, run 7 ECO |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 7 ECO |
| DRC and LVS | clean | both pass | sign-off, run 7 ECO |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 159,254 cells in the synthesized netlist (run 5's synthesis, unchanged), size check passes | sign-off size, run 7 ECO |

## Open

- No clean `make signoff` has finished with SIGNOFF PASS, so the design is not signed off. Run 11
  (run 9's clean flow stages, ECO at `5ae448d`) failed on the port-register spread alone; run 12
  (the same flow stages, ECO at `d6a30ae`) was running. A clean run takes about five hours at
  fourteen threads, so a run that a working session cuts off resumes in the next from the stage
  keys of the kept `build/`.
- The ECO's detailed routing stops on a pin access error (DRT-1231) at its third iteration, each
  time on a pin of an unchanged register, which keeps its preferred access point in the database.
  On run 9's routed layout the first ECO pass stops twice, on the same two pins in runs 9, 11 and
  12 (`slot[1][4]` of two detector buffers), and the later passes not at all. Each stop is
  followed by another attempt with the nets of the named cell taken up, which then routes to no
  marker, at the cost of about 13 minutes per attempt at fourteen threads.
- The ECO's timing pass judges the buffers and nets that it adds without their wires. Its second
  pass and the size steps on the extraction cover this on run 7, where the last slew pin is at
  312.3 ps against 320 ps.
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 6.3).
- The clock pass's arrivals after its changes are estimates: the extraction plus the change of
  the placement estimate of all nets. How close they come to the routed figures is known only
  from run 12, the first routed run of `d6a30ae`.
- The scan shift runs in Verilator (two-state, flops started at random values) and in Icarus
  (four-state, `make scan-shift-icarus`, which sees an X or Z that leaves a chain); both are part
  of `make signoff`. The Icarus run passed on run 11's layout in 10.4 minutes;
  run 12's `make signoff` started before it joined the list.
- Release 1.0 has not been made, since the design is not signed off.

## Use

The test command, which CI runs on a clean checkout:

    make ci

On a clean checkout of commit `e8a8e72` it passed in 8.8 minutes with six threads and an empty HOME
(37 minutes before these CI settings), on a machine shared with a layout run. It runs the model's unit tests and checks the committed
vectors, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its constraint, macro and supply checks, the floorplan check, and the early
sign-off run on the placed database. The model tests and function checks run on four threads beside
the flow, which has two, and their log is kept in `build/ci`. The flow runs in the variant `ci` with
the floorplan, macros, pins, grid, scan and constraints of the base flow, but its global placement
leaves out the timing repair and its stages write no timing reports, so its database is not the one
that is signed off.

| Command | What it does |
|---|---|
| `make signoff` | every stage to GDS, the ECO, the views, the sign-off command and the own checks (hours) |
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
| `signoff/` | locked limits, sign-off configuration and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout pictures |
| `views/` | LEF abstract and SS and FF Liberty of the block, written by `make views` |
