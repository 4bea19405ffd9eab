# Walleye-TEQ

Walleye-TEQ is the turbo equalizer and soft product-code decoder engine of an 800G PAM4 module DSP.
It equalizes 6-bit PAM4 soft samples with a sliding-window max-log BCJR detector on a four-state
trellis, decodes each 16,384-bit frame as a 128 x 128 product code of extended Hamming (128,120)
rows and columns with a Chase-II decoder (two outer iterations), and sends the hard decisions of
the 14,400 information bits to the outer RS decoder. It is one hardened block, `walleye_teq`,
closed flat in ASAP7 on a seven-metal stack (M1 to M7) at 1.06 GHz, with 22 SRAM macros.

![Layout](runs/layout.png)

The picture is the routed design of run 3 (blue: SRAM macros, shaded: standard cells, red: the
northeast keep-out).

## Status

The design is **not signed off**. It has been taken to a routed GDS (run 3) and the sign-off
command has run every check on it in both modes. The RTL is frozen at commit `aff83f8`. The misses
below stand in `signoff/pending` with their figures.

The table gives each target with its measured figure. Layout figures come from run 3 (RTL of
`aff83f8`, flow and sign-off configuration of commit `5c7edd7`), sign-off figures from
`signoff run signoff/walleye_teq.toml -D variant=base` on that layout, recorded in
`runs/r03_first_full_pass.rst`. Testbench figures come from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 2,048 cycles | 2,048 cycles per frame (workload), 2,048.0 at half-rate input | sign-off bench (bench_frame_cycles) |
| clk_core setup | 943 ps at SS with OCV | +1.6 ps worst slack, every mode and corner | sign-off, run 3 |
| Hold at FF | met | -0.017 ps on one SRAM data input (1 of 40,760 endpoints); open | sign-off, run 3 |
| clk_reg | 5.0 ns | met | sign-off, run 3 |
| Uncertainty | 28 ps setup, 8 ps hold | in the SDC; sdc check passes | sign-off, run 3 |
| Port budgets | smp 380 ps, dec 470 ps, reg 2.25 ns | in the SDC; port registers of clk_core up to 118.5 ps from the mean arrival against 47.2 ps; open | sign-off clocks, run 3 |
| Modes | func and shift, full scan, clock gating | both timed; 8 chains of 2,765 x 7 and 170 flops, shift simulation passes | sign-off, `make scan-shift` |
| SLVT share | at most 25% of instances | 16.1% | `make check-layout`, run 3 |
| Outline | rectangle 1.6:1, 52% starting utilization | 357.696 x 223.560 um die; 52.0% on the synthesized netlist, 56.1% routed | run 3 |
| Keep-out | northeast fifth by fifth, no cells, no M1 to M4 | no cell and no M1 to M4 shape in it | `make check-layout`, run 3 |
| Edges | samples west, decisions east, register port south | 175 of 175 pins on their edges | `make check-layout`, run 3 |
| Layers | signals M2 to M7, nothing above M7 | routed on M2 to M7; one M3 spacing marker left; open | sign-off routing, run 3 |
| Static IR drop | 3% per rail | 3.76% VDD, 3.57% VSS at 178.7 mW of workload power; open | sign-off ir, `make check-ir` |
| Stack check | no M8, M9, V7, V8 in the GDS | no shape on them | `make check-stack`, run 3 |
| DRC and LVS | clean | DRC passes (stock-block rule classes aside), LVS passes | sign-off, run 3 |
| Cells | about 50,000 (estimate), sign-off ceiling 150,000 logic cells | 159,620 cells, 152,540 without buffers; open | sign-off size |

## Open

- Static IR drop: the grid was sized for about 118 mW and the workload draws 178.7 mW. A denser
  feed grid or wider straps over the detector is the next change.
- Clock tree: port-register skew and clock-pin slew at the typical corner (60 ps limit) miss on the
  ungated register tree of `clk_core`.
- One hold endpoint (0.017 ps), two slew pins just over 320 ps and one routing marker. The hold ECO
  (`make eco`) found and fixed them in the database, but its detailed route stopped with DRT-1231,
  so it has not produced a layout yet.
- The `rtl` check cannot pair 1,766 RTL registers with the netlist and reports 6,541 next states as
  differing. The proof from the synthesized to the final netlist and the bench on both netlists pass.
- The synthesized netlist is 2% over the sign-off cell ceiling and three times the 50,000-cell
  estimate. `WINDOWS` stays at 8 because the throughput target needs it.
- `runs/signoff.csv` is not written yet (a whole run with `--record`).
- The FF timing model keeps the latest arc of `dec_valid` and `smp_ready`, so hold at the parent on
  these two outputs must be judged flat (integration notes, section 9).
- The Verilator scan shift run is two-state. The four-state version (`make scan-shift-icarus`)
  passed on the clock-tree netlist but is not part of `make signoff`.
- Surviving mutants are listed in the sign-off log (sbuf done_pending, a BMU saturation bit, Chase
  corner cases). The bench has twelve runs, the most sign-off allows, so the backpressure and
  core_reset runs use one seed each.

## Use

The test command, which CI runs on a clean checkout:

    make ci

On a clean checkout of commit `0cf0e10` it passed in 39 minutes with six threads and an empty HOME.
It runs the model's unit tests and checks the committed vectors, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through global placement with its constraint, macro and
supply checks, the floorplan check, and the early sign-off run on the placed database.

| Command | What it does |
|---|---|
| `make signoff` | every stage to GDS, the views, the sign-off command and the own checks (hours) |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | the sign-off command's lock, design and bench checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the layout flow by stage, each stage saved under `build/flow` |
| `make eco` | hold and slew ECO on the routed database, in the flow variant `eco` |
| `make views` | GDS, LEF abstract, SS and FF Liberty, netlist, SPEF and SDC in `build/views` |
| `make check-stack`, `make check-layout`, `make check-ir` | own checks of the GDS, the final layout and the drop figures |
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
| `scripts/` | seven-metal platform derivation, floorplan and layout checks, stack and IR checks, feed points, M6 track count, gate-level netlist and cell models, layout picture |
| `signoff/` | locked limits, sign-off configuration and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the placement picture |
