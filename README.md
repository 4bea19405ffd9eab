# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout.png)

The picture is the routed design of run 7 (blue: SRAM macros, shaded: standard cells, red: the
northeast keep-out).

## Status

The design is **not signed off**. Run 7 (RTL `3a3f1b9`, synthesis of `cd86175`, two-cut rail via
stacks of `7ff9857`, clock-tree stage of `905095c`) is the last layout that the sign-off command
has judged in full, with `signoff run signoff/walleye_teq.toml -j 6 -D variant=r7`. It passes
every check but slack, clocks and electrical, which stand in `signoff/pending` with their figures,
and record, because that run was made without `--record` and its figures moved beyond the
tolerance of those recorded on run 5 (`runs/signoff.csv`). The record of runs 6 and 7 is
`runs/r06_port_registers.rst`. The hold and slew ECO ran on run 7 and stopped in detailed routing on pins
without an access point (DRT-1231), so sign-off, the views and the own checks read
run 7's layout without it. The RTL was frozen at `aff83f8` and changed once, at `3a3f1b9`, to
remove constant and duplicate detector registers that the rtl check's report listed.

The table gives each target with its measured figure and the run that gave it. Sign-off figures
are those of run 7 unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench, RTL `3a3f1b9` |
| Function | bench, coverage, mutants, gate level | bench 16/16, coverage and mutants pass, gate-level runs 24/24, equivalence and rtl checks pass | sign-off, run 7 |
| clk_core setup | 943 ps at SS with OCV | -5.1 ps at SS on `u_pdec.u_row.g_extrinsic.u_out.bank_wdata[524]` (1 endpoint); open | sign-off, run 7 |
| Hold | met at every corner | -16.1 ps at FF on `u_xbar_req.g_bank[1].wdata[69]` (30 endpoints), -2.6 ps at TT (1 endpoint); open, the hold ECO stops in routing | sign-off, run 7 |
| clk_reg | 5.0 ns | met | sign-off, run 7 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | met in the SDC's port timing; `clk_core` port registers up to 49.7 ps from the mean arrival at SS against 47.2 ps (2 of 320 over; 38.6 ps at TT, 32.4 ps at FF); open | sign-off, run 7 |
| Clock slew | 60 ps at TT on clock pins, SDC 70 ps on clock paths | 100.6 ps at TT on 27 of 19,524 clock pins (sign-off); 140.6 ps at SS on a repeater input, 42 of 25,249 pins over 70 ps (`make check-clock-slew`; run 5: 178.0 ps, 57 pins); open | run 7 |
| Slew | 320 ps | 27 pins over at SS (330.8 ps); open | sign-off electrical, run 7 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains (seven of 2,764 or 2,765 flops on `clk_core`, one of 170 on `clk_reg`) | sign-off, `make scan-shift` (8 chains pass), `make four-state` (passes), run 7 |
| SLVT share | at most 25% of instances | 16.98% (29,240 of 172,246 standard cells) | `make check-layout`, run 7 |
| Outline | 79,000 to 80,000 um2, 1.6:1 | 357.696 x 223.560 um die (79,966 um2), fixed in `flow/floorplan.mk` | all runs |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 7 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 7 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7 with no router marker; routing check passes | sign-off routing, run 7 |
| Static IR drop | 3% per rail | 1.94% VDD, 1.96% VSS at 176.1 mW (feed points every 10 x 15 um) | sign-off ir, `make check-ir`, run 7 |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 7 |
| DRC and LVS | clean | both pass | sign-off, run 7 |
| Cells | about 150,000 logic cells, sign-off ceiling 300,000 | 159,254 cells in the synthesized netlist (run 5's synthesis, unchanged), size check passes | sign-off size, run 7 |

## Open

- Setup. One endpoint misses by 5.1 ps at SS. Its path starts at the row decoder's configuration
  register `u_pdec.row_beta[2]` on the free register tree, which sits behind nine delay buffers
  that the tree builder added at its root, and ends on the row decoder's gated tree, which is
  clocked earlier. In run 6, whose tree differed only in the port-register step, the same path
  missed by 32 ps with 252 endpoints; why run 7 avoids most of it was not read.
- Hold and slew. Sign-off finds 30 hold endpoints at FF (-16.1 ps) and 27 slew pins at SS.
  On run 7 the ECO (`make eco`) found 30 hold endpoints below 10 ps, added 35 delay buffers and
  took up 2,221 nets. Its detailed routing went through two iterations (4,380 and 679 markers)
  and then stopped on two pins without an access point (DRT-1231), a scan-enable pin and the D pin
  of a hold endpoint, as it stopped on scan-enable pins of runs 3 and 5. `make signoff` does not
  yet run it.
- Clock slew. 27 register clock pins are over 60 ps at TT (100.6 ps). The global routes of some
  clock nets zigzag over the extrinsic field, where M6 is the only horizontal layer above the
  macros. A second clock-net repair on global routes was tried on run 5 and left 28 of 39 nets
  over, since the new nets detoured as well.
- Port skew. Two of sign-off's 320 port registers are 49.7 ps from the mean at SS. They belong to
  window 7's forward acquisition, which the tree stage's list of port registers leaves out.
- Record. `runs/signoff.csv` still holds run 5's figures; the next whole run must be made with
  `--record`.
- The hand-off views in `views/` and the integration notes' clock and drop figures are those of
  run 5; port timing, scan and margin figures there are still those of run 3.
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 6.3).
- The Verilator scan shift run is two-state. The four-state version (`make scan-shift-icarus`)
  passed on the clock-tree netlist of run 3 but is not part of `make signoff`.

## Use

The test command, which CI runs on a clean checkout:

    make ci

On a clean checkout of commit `441cb77` it passed in 11 minutes with six threads and an empty HOME
(9 minutes on `7fccad0`, 37 minutes before these CI settings), on a machine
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
