# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout.png)

The picture is the routed design of run 5 (blue: SRAM macros, shaded: standard cells, red: the
northeast keep-out).

## Status

The design is **not signed off**. Run 5 (RTL `3a3f1b9`, synthesis and floorplan of `cd86175`,
clock-tree stage of `1256e01`) is the last layout that the sign-off command has judged in full, with
`signoff run signoff/walleye_teq.toml -D variant=r5 --record`, whose figures are in
`runs/signoff.csv`. It passes every check but slack, clocks, electrical and routing, which stand in
`signoff/pending` with their figures, and the own clock-slew check fails. The record of the run is
`runs/r05_clock_nets_names.rst`. The RTL was frozen at `aff83f8` and changed once, at `3a3f1b9`, to
remove constant and duplicate detector registers that the rtl check's report listed. The flow has
changed after run 5 in the power grid (`7ff9857`, two-cut rail via stacks against the M3 marker),
which has not been routed yet.

The table gives each target with its measured figure and the run that gave it. Sign-off figures
are those of run 5 unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench, RTL `3a3f1b9` |
| Function | bench, coverage, mutants, gate level | bench 16/16, coverage and mutants pass, gate-level runs 24/24, equivalence and rtl checks pass | sign-off, run 5 |
| clk_core setup | 943 ps at SS with OCV | -15.9 ps at SS on `u_pdec.u_row.g_word[2].magnitude[15]` (10 endpoints), -31.9 ps on the `smp_ready` output; open | sign-off, run 5 |
| Hold | met at every corner | -41.2 ps at FF on `u_xbar_req.g_bank[0].addr[0]` (62 endpoints), -40.8 ps at SS on a scan input, -30.0 ps at TT; open, the hold ECO has not run | sign-off, run 5 |
| clk_reg | 5.0 ns | met | sign-off, run 5 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | in the SDC; `clk_core` port registers up to 152.4 ps from the mean arrival at SS against 47.2 ps (307 of 320 over); open | sign-off clocks, run 5 |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | 77.2 ps at TT on 20 of 19,524 clock pins (sign-off); 178.0 ps at SS on a repeater input, 57 of 26,587 pins over 70 ps (`make check-clock-slew`; 733 and 254.0 ps in run 4); open | run 5 |
| Slew | 320 ps | 11 pins over at SS (329.4 ps), 20 at FF (336.6 ps); open | sign-off electrical, run 5 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains (seven of 2,764 or 2,765 flops on `clk_core`, one of 170 on `clk_reg`), shift simulation and four-state run pass | sign-off, `make scan-shift`, `make four-state`, run 5 |
| SLVT share | at most 25% of instances | 16.9% | `make check-layout`, run 5 |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 5 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 5 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7; one M3 spacing marker to VSS at a rail via stack, as in runs 3 and 4; open, grid fixed in `7ff9857` | router, run 5 |
| Static IR drop | 3% per rail | 1.80% VDD, 1.96% VSS at 176.5 mW (feed points every 10 x 15 um) | sign-off ir, run 5 |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 5 |
| DRC and LVS | clean | both pass | sign-off, run 5 |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 159,254 cells in the synthesized netlist, size check passes | sign-off size, run 5 |

## Open

- Port skew. Sign-off holds each port register within 47.2 ps of the mean arrival of all
  registers of `clk_core`. The tree step of `flow/cts_post.tcl` brings the port registers toward
  the latest of them instead, and in run 5 they arrived up to 152 ps after the mean at SS. The step
  must be replaced by one that brings them to the mean of all registers.
- Clock slew. The clock-net repair after the tree brought the slew at SS from 261.1 ps (833 pins
  over 70 ps) to 63.4 ps (none over) on the tree database with the flow's wire model, but the
  routed layout still has 57 pins over at SS (178.0 ps), and 20 register clock pins over sign-off's
  60 ps at TT. The repair also added latency to the branches it buffered, which widened the
  register tree's spread (375 to 592 ps at SS) and left hold misses on crossbar and output paths.
- Setup, hold and slew. The hold and slew ECO (`make eco`) has not yet run on run 5.
- Routing. One M3 spacing marker to VSS at a rail via stack remains. The cause is found (the stack's
  full-width M3 pad leaves 14 nm to a signal via on the SE pin track) and the grid is changed in
  `7ff9857`, which has not been routed.
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 6.3).
- The Verilator scan shift run is two-state. The four-state version (`make scan-shift-icarus`)
  passed on the clock-tree netlist of run 3 but is not part of `make signoff`.
- `make signoff` builds the flow's default variant and does not yet run `make eco` before the
  views and sign-off.

## Use

The test command, which CI runs on a clean checkout:

    make ci

On a clean checkout of commit `7fccad0` it passed in 9 minutes with six threads and an empty HOME
(10 and 13 minutes on `54e9e38` and `3eeb074`, 37 minutes before these CI settings), on a machine
shared with other runs. It runs the model's unit tests and checks the committed
vectors, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its constraint, macro and supply checks, the floorplan check, and the early
sign-off run on the placed database. The model tests and function checks run on four threads beside
the flow, which has two, and their log is kept in `build/ci`. The flow runs in the variant `ci` with
the floorplan, macros, pins, grid, scan and constraints of the base flow, but its global placement
leaves out the timing repair and its stages write no timing reports, so its database is not the one
that is signed off.

| Command | What it does |
|---|---|
| `make signoff` | every stage to GDS, the views, the sign-off command and the own checks (hours) |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | the sign-off command's lock, design and bench checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the layout flow by stage, each stage saved under `build/flow` |
| `make eco` | hold and slew ECO on the routed database, in the flow variant `eco` |
| `make views` | GDS, LEF abstract, SS and FF Liberty, netlist, SPEF and SDC in `build/views`, checked against the layout, LEF and Liberty copied to `views/` |
| `make check-stack`, `make check-layout`, `make check-ir`, `make check-clock-slew` | own checks of the GDS, the final layout, the drop figures and the clock-path slew at SS, TT and FF |
| `make scan-shift`, `make four-state` | scan shift through every chain, four-state run after reset |
| `make feed-points` | regenerates `signoff/feed_points.toml` from the floorplan |
| `make ci-place`, `make check-floorplan` | synthesis through global placement with its checks, floorplan check |

The build folder `build/` is created by the first command. Tools needed, all installed on the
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
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, scan, stage hooks, hold ECO, views and check targets |
| `scripts/` | seven-metal platform derivation, floorplan and layout checks, stack, IR and clock-slew checks, grid study, feed points, M6 track count, view checks, gate-level netlist and cell models, layout picture |
| `signoff/` | locked limits, sign-off configuration and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout pictures |
| `views/` | LEF abstract and SS and FF Liberty of the block, written by `make views` |
