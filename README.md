# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout.png)

The picture is the routed design of run 4 (blue: SRAM macros, shaded: standard cells, red: the
northeast keep-out).

## Status

The design is **not signed off**. Run 3 (RTL `aff83f8`, flow `5c7edd7`) is the last layout that
the sign-off command has judged in full: it passed every check but the ones listed under Open. Run 4
(RTL `3a3f1b9`, flow `a05c4aa`) carries the changes aimed at those misses: a power grid sized for the
measured power, a designed clock tree with a clock-path slew limit, register names kept through
synthesis, an ECO that reroutes around its new cells, and a testbench that kills every mutant.
Run 4 has been routed to GDS, and run 4c (flow `f359a82`) takes run 4's placement through a
clock-tree step that balances the port registers; sign-off has not run on either yet. The RTL was
frozen at `aff83f8` and changed once, at `3a3f1b9`, to remove constant and duplicate detector
registers that the rtl check's report listed; it is frozen there.

The table gives each target with its measured figure and the run that gave it. Sign-off figures of
run 3 come from `signoff run signoff/walleye_teq.toml -D variant=base` on that layout
(`runs/r03_first_full_pass.rst`); run 4 figures from `runs/r04_grid_tree_names.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench, RTL `3a3f1b9` |
| Function | bench, coverage, mutants | bench 16/16; lines 100%, branches 99.8%; mutants 30/30 and 20/20 | sign-off, RTL `3a3f1b9` |
| clk_core setup | 943 ps at SS with OCV | run 3: +1.6 ps (sign-off); run 4 routed: -12.2 ps (flow's final report), open | run 3, run 4 |
| Hold at FF | met | run 3: -0.017 ps on one SRAM data input (sign-off); run 4 routed: -16.4 ps on an SRAM data input (flow's final report), for the ECO | run 3, run 4 |
| clk_reg | 5.0 ns | met | sign-off, run 3 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | in the SDC; port registers of clk_core up to 118.5 ps from the mean arrival against 47.2 ps (run 3); -18.9 to +28.1 ps around the mean after the tree of run 4c (flow parasitics); open until sign-off measures it | sign-off clocks, run 3; flow, run 4c |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | run 3: 123.5 ps at TT (sign-off); run 4 routed: 254.0 ps at SS on a leaf-buffer input, 733 of 24,695 pins over 70 ps (`make check-clock-slew`); open | run 3, run 4 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains of 2,765 x 7 and 170 flops, shift simulation passes | sign-off, `make scan-shift`, run 3 |
| SLVT share | at most 25% of instances | 16.1% (run 3), 18.6% after the tree of run 4 | `make check-layout`, flow |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 3 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 3 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7 with one M3 spacing marker to VSS in run 3 (sign-off) and in run 4 (router); open | sign-off routing, run 3; router, run 4 |
| Static IR drop | 3% per rail | run 3: 3.76% VDD, 3.57% VSS at 178.7 mW (sign-off); run 4 at global route: 1.80% VDD, 1.99% VSS at an estimated 174.6 mW (grid study) | sign-off ir, run 3; `scripts/ir_study.tcl`, run 4 |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, runs 3 and 4 |
| DRC and LVS | clean | DRC passes (stock-block rule classes aside), LVS passes | sign-off, run 3 |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 152,540 logic cells (run 3) | sign-off size, run 3 |

## Open

- Sign-off on run 4. The routed layout, the ECO on it, the views from it, the own checks and one
  whole sign-off run with `--record` (which writes `runs/signoff.csv`) remain. The committed views
  in `views/` are still those of run 3, whose feed points were on the old 30 um grid.
- Static IR drop: the grid of run 4 (feed points every 10 x 15 um, M6 straps every 7.5 um) measured
  1.80% on VDD and 1.99% on VSS in the grid study on run 4's global-route database, with run 3's
  power carried over by instance and cell type; sign-off has not measured it yet.
- Clock tree: in run 4 about twenty sample-buffer control registers arrived about 85 ps after the
  median of the port registers, on a leaf fed over a 117 um wire whose level-2 net showed 92.9 ps
  of slew at SS against the SDC's 70 ps. The tree step now delays the other port registers toward
  them (run 4c: -18.9 to +28.1 ps around the mean at the tree); sign-off's port skew is not yet
  measured on a routed layout. The routed layout of run 4 fails the own clock-slew check (254.0 ps
  at SS on a leaf-buffer input of a detector window's gated tree, 733 pins over 70 ps): the tree
  builder's clock-net repair does not hold the SDC's clock-path limit.
- Hold and slew of run 3 (one endpoint at -0.017 ps, two pins just over 320 ps): the flow's final
  report read the same -0.02 ps at FF, because the flow repairs hold at global route on estimated
  parasitics. `make eco` repairs them on the routed database and now reroutes the nets around each
  new cell; it has not yet run on a routed layout since that change.
- The `rtl` check still leaves 1,759 RTL registers unpaired and 6,530 next states differing on
  run 4's floorplan netlist, although flops now carry their register names. The sample streams'
  `slot` arrays take the first word's name with a flattened bit index, which accounts for 102 of
  the 105 differing and all 233 undecided points; the cause of the rest was not found.
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 6.3).
- The Verilator scan shift run is two-state. The four-state version (`make scan-shift-icarus`)
  passed on the clock-tree netlist of run 3 but is not part of `make signoff`.

## Use

The test command, which CI runs on a clean checkout:

    make ci

On clean checkouts of commits `54e9e38` and `3eeb074` it passed in 10 and 13 minutes with six
threads and an empty HOME, on a machine shared with other runs (37 minutes before these CI
settings). It runs the model's unit tests and checks the committed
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
