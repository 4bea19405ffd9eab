=========================================
Run 3: First Full Pass to GDS
=========================================

1 What was run
==============

The whole flow (``make final``, eight threads) was run from a clean work
folder on the RTL of commit ``aff83f8``, the frozen RTL. Against run 2 it
changed two things: the scan chains are stitched by gated clock net within
each stripe, and the core drops a configuration transfer that is in flight
during its reset (an RTL fix, see DR-21).

2 Clock tree and hold
=====================

Run 2 failed hold at 11,280 endpoints before repair, all but a few of them
scan inputs, because consecutive flops of a chain sat behind different clock
gates, whose branches the tree builder does not balance against each other
(record of run 2). The
stitch now walks the flops of one gated clock net together inside each of
the seven clock-core stripes, so a chain changes branch only a few times per
stripe. The tree stage log of this run shows the effect.

::

  [INFO FLW-0917] scan stitch: 19525 flops in 8 chains of 2765 2765 2765 2765 2765 2765 2765 170 (chain 7 on clk_reg)
  [INFO RSZ-0046] Found 6857 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 458 hold buffers.
  worst slack max 7.00
  worst slack min -29.16

The 47 endpoints left below zero after the tree were scan inputs whose
driving net also feeds functional logic. On the ungated register tree of
``clk_core`` a wire buffer and a long last leaf wire put the capture clock
100 ps after the launch clock (``u_ctrl.frame_cfg[0][14]`` to
``u_ctrl.frame_cfg[0][10]``), and the repair stops on such a net because a
buffer there also delays the functional load. Repair after global routing
closed them all:

::

  [INFO RSZ-0046] Found 1088 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1259 hold buffers.
  worst slack max 3.70
  worst slack min 12.07
  tns max 0.00

The table compares the stages of run 2 and run 3 at the slow corner for
setup and the fast corner for hold, with the flow's own parasitics.

=================================  ===================  ===================
Figure                             Run 2                Run 3
=================================  ===================  ===================
Hold endpoints after the tree      11,280               6,857
Hold buffers at the tree           4,312                458
Worst hold after the tree          -95.5 ps             -29.2 ps
Worst setup after the tree         +5.0 ps              +7.0 ps
Worst setup after global route     not reached          +3.7 ps
Worst hold after global route      -60.5 ps (running)   +12.1 ps
Global route overflow              0                    0
Wire length after global route     1.36 m               1.38 m
SLVT share after the tree          18.6%                16.2%
Design area after global route     not reached          43,439 um2 (56%)
=================================  ===================  ===================

Setup after global routing started at -106.7 ps on the enable of the column
lane's clock gate (``u_pdec.u_column_gate.u_icg/ENA``). The gate is clocked
early in the tree, so its enable has about 200 ps less than a register's.
Repair met it with 93 resized gates and 8 buffers.

3 Detailed routing and the final report
=======================================

Detailed routing took 84 minutes on eight threads with a peak of 25 GB and
converged from 40,067 markers after the first pass to one, which the last
30 iterations could not remove:

::

  [INFO DRT-0199]   Number of violations = 1.
  Total wire length = 1107729 um.
  Total number of vias = 1591116.
  violation type: Metal Spacing
          srcs: net:net14746 net:VSS
          bbox = (339.5520, 46.4570) - (339.5700, 46.4710) on Layer M3

The final report, with the extraction read once for each corner, gives
+1.6 ps of setup at the slow corner and -0.02 ps of hold at the fast corner
on one SRAM data input, with 28,291 SLVT cells of 175,500.

4 Sign-off
==========

``signoff run`` on this layout (``-D variant=base``, four threads, commit
``5c7edd7``) took 56 minutes. Every check ran. Besides the rows that it
asked to remove from the pending list, because their checks now pass, it
found these misses:

::

  OPEN  ir           drop/VDD: 3.7639 % (at most 3), 26.3 mV at u_det.u_win[1].u_win.u_metric_ram.u_ram
                     drop/VSS: 3.5729 % (at most 3), 25 mV at u_det.u_win[3].u_win.u_metric_ram.u_ram
  OPEN  routing      rules/Metal_Spacing/M3: 1 ... VSS and net14746 at 339.561 46.464 um
  OPEN  slack        hold/func/FF: -1.7e-05 ns ... to u_xbuf.g_bank[6].u_sram.u_ram/wd_in[15]; 1 of 40760 endpoints miss
  OPEN  clocks       port_skew/func/SS/clk_core: 0.11854 ns (at most 0.04715) ... 55 of 320 port registers over
                     slew/func/TT: 123.5 ps (at most 60), u_det.hold_block$_SDFF_PN0_/CLK; 131 of 19529 pins over
  OPEN  electrical   slew/func/SS: 2 pins over; worst _289682_/B 0.3441 ns (at most 0.32)
  OPEN  rtl          registers: 6541 of 18609 registers' next states differ from the RTL
  OPEN  size         1.5254e+05 cells (at most 1.5e+05)
  figures: power_mw=178.69 setup_slack_ns=0.001614 hold_slack_ns=-1.7e-05 wire_length_um=1.1077e+06

Bench, coverage, mutants, gatesim (the bench on both netlists from four
starts each), equiv, structure, crossings, placement, macros, grid,
antenna, power, DRC, LVS, corners, parasitics, SDC, constrained and
exceptions pass. The DRC deck ran on 166 of the die's 828 windows, as the
check draws them.

The worst paths that sign-off reports in each mode and corner are listed
below (slack in ps, from the reports of this run).

=====  ======  ======  ======  ==================================================================================
Mode   Corner  Check   Slack   Path
=====  ======  ======  ======  ==================================================================================
func   SS      setup   +1.6    ``_290609_`` to ``u_det.u_win[5].u_win.backward_branch[63]``
func   SS      hold    +12.4   ``u_det.u_win[2].u_win.forward_branch[3]`` to the acquisition stream of window 3
func   TT      hold    +7.0    ``u_sbuf.g_entry[2].data[80]`` to sample bank 2
func   FF      setup   +164.8  ``u_core_reset.stage2`` to ``dec_valid``
func   FF      hold    -0.017  ``u_pdec.u_row.g_extrinsic.u_out.bank_wdata[495]`` to extrinsic bank 6
shift  SS      setup   +779.3  ``u_ctrl.snap_bus[64]`` to ``u_regs.status_sof_errors[0]`` (crossing bound)
shift  SS      hold    +12.4   as in func
shift  FF      hold    -0.017  as in func
=====  ======  ======  ======  ==================================================================================

5 Diagnosis and next steps
==========================

The static drop is the largest miss. The grid was sized for 48.4 mW of
macros and an assumed 70 mW of logic, and the workload draws 178.7 mW in
all. The worst points sit at the forward-metric macros in the middle of the
detector, between feed points 30 um apart. A denser feed grid over the
detector or wider M5 and M6 straps there is the next change to the power
plan.

The port registers of ``clk_core`` sit on leaves up to 119 ps from the mean
arrival, and 131 clock pins see more than 60 ps of slew at the typical
corner, mostly on the long last leaf wires of the ungated register tree.
Both need the tree built with port registers in clusters of their own and a
shorter leaf wire, which is work for the next clock tree run.

The hold miss, the two slew pins and the routing marker are the subject of
the hold ECO (``make eco``). On this layout it found one hold endpoint below
its 10 ps margin and five slew and one capacitance violations, added five
buffers and released ten nets, but its detailed route stopped on a pin of a
net it had not touched:

::

  [ERROR DRT-1231] Pin u_pdec.u_row.g_eval\[2\].u_eval.g_row.competitor\[1\]$_DFFE_PP_/SE does not have access point

The next attempt releases the wires of such nets as well and routes again.
Until the ECO routes cleanly, sign-off, the views and the own checks read
the base layout. The ``rtl`` check's misses follow from
registers it cannot pair, while the proof from the synthesized to the final
netlist passes and the bench passes on both netlists. Why synthesis leaves
1,766 RTL registers without partner was not worked out.

6 Not checked
=============

The own checks ran on this layout and passed: stack (no shape on M8, M9, V7,
V8), layout (keep-out empty of cells and M1 to M4 shapes, 175 pins on their
edges, 16.1% SLVT, 56.1% utilization with macros, 1,524 hold buffers at the
SRAM inputs), the scan shift through all eight chains (lengths 2,765 x 7 and
170 as listed) and the four-state run after reset. The own IR check fails
on sign-off's figures. The hold-buffer count at the SRAMs is 0.93 per input,
far below the plan's five, so the channels kept for them are mostly unused.
Clock-pin slew is not checked by an own script, because the SDC sets no
clock-path slew limit.
