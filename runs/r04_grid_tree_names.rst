=========================================
Run 4: Power Grid, Clock Tree and Names
=========================================

1 What was run
==============

Run 4 is the flow from synthesis on the RTL of commit ``3a3f1b9`` (the
detector without its constant and duplicate registers) and the flow of
commit ``a05c4aa``, eight threads, in the flow variant ``r4``. Against run 3
it changes four things: the power grid and its feed points, the clock tree
settings with a clock-path slew limit, the port-register step after the
tree, and the flip-flop names of synthesis.

2 Static drop
=============

Sign-off measured 3.76% on VDD and 3.57% on VSS on run 3 at the workload
power of 178.7 mW, against 3%. The worst points were the ``fakeram7_64x28``
macros of windows 1 and 3, which draw 3.6 mW each once the specification's
0.8 mW is added to their Liberty power.

::

  u_det.u_win\[1\].u_win.u_metric_ram.u_ram,VDD,M1,194.0510,44.1600,0.673653
  Worstcase IR drop: 2.63e-02 V
  Percentage drop  : 3.76 %

``scripts/ir_study.tcl`` was written to split and vary the drop. It sets the
power of each instance from sign-off's ``power/instances.tsv`` of run 3,
adds the SRAM analysis powers, feeds the net at M7 points and runs the
OpenROAD analyzer. On the routed database of run 3 it gives 0.673646 V at the
same macro (sign-off 0.673653 V) and 3.57% on VSS (sign-off 3.57%). Making
the layers from M5 up nearly lossless left 1.26% (the part below M5, budget
2%), and making those below M5 nearly lossless left 1.84% (the part above,
budget 1%). The feed pitch and the M6 straps were therefore the cause, not
the macros' own M4 stripes. The grid variants were then rebuilt on the
clock-tree database of run 3:

=========================================  ==========  ==========
Grid                                       VDD (%)     VSS (%)
=========================================  ==========  ==========
Run 3, fed every 30 um, M6 every 15 um     4.32        3.57
Fed every 10 x 15 um                       2.67        not run
Fed every 10 x 15 um, M6 every 7.5 um      1.80        2.02
Fed every 10 x 15 um, M5 every 5.4 um      1.74        not run
Fed every 10 x 15 um, both                 1.23        not run
=========================================  ==========  ==========

Run 4 uses the third row: 525 feed points a net and M6 every 7.5 um. M6 over
the busiest macro column keeps 2,135 free tracks for 1,391 bus wires (65%,
``scripts/m6_tracks.py`` on the run 4 floorplan). Global routing had no
overflow. On the global-route database of run 4, with run 3's power by
instance name and, for the renamed flops and new buffers, by cell type
(174.6 mW), the study gives:

::

  ir_study: power set on 156647 instances by name and 27610 by cell type, 174.6 mW
  ir_study: 525 feed points on VDD
  Percentage drop  : 1.80 %
  ir_study: 525 feed points on VSS
  Percentage drop  : 1.99 %

Sign-off's power and ir checks need extracted parasitics, which the
global-route database does not have, so they wait for the routed layout.

3 Clock tree
============

Run 3 missed sign-off's port skew (118.5 ps against 47.2 ps) and the
clock-pin slew at TT (123.5 ps against 60 ps). The new clock-slew check
(``make check-clock-slew``) found the cause of the slew on run 3's layout:

::

  clock slew TT func: 196.0 ps at clkbuf_leaf_7_clk_core_regs/A (limit 70.0), 360 of 26557 pins over: FAIL

The tree of run 4 clusters sinks by 12 within 25 um, buffers every 50 um and
works to a 70 ps clock-path slew limit from the SDC. After the tree, the
port registers that arrive more than 35 ps ahead of their median get a clock
buffer.

The first tree of run 4 was discarded. The port-path endpoints included the
clock gates of the sample buffer and the output packer, and the step put
buffers ahead of them, which delayed whole gated branches:

::

  [INFO FLW-0933] cts: port registers round 0, target 495.2 ps, spread -129.5 to 102.2 ps, 26 changed
  [INFO RSZ-0032] Inserted 8256 hold buffers.
  worst slack max -28.67

With flip-flops only, the tree stage ended as follows:

::

  [INFO FLW-0933] cts: port registers round 0, target 496.9 ps, spread -39.1 to 100.5 ps, 6 changed
  [INFO FLW-0933] cts: port registers round 1, target 496.9 ps, spread -28.8 to 100.5 ps, 0 changed
  [INFO FLW-0934] cts: 306 port registers, 6 clock buffers added
  [INFO RSZ-0032] Inserted 29 hold buffers.
  worst slack max 5.41
  worst slack min -39.49

The early side is closed, but about twenty sample-buffer control registers
(``u_sbuf.word_index``, ``entry_valid``, ``frame_open``) still arrive about
85 ps after the median. Their leaf buffer ``clkbuf_leaf_10_clk_core_regs``
at (52, 106) um is fed from ``clkbuf_2_1_0_clk_core_regs`` at (124, 61) um,
a wire of about 117 um, and that level-2 net shows 92.9 ps of slew at SS
against the SDC's 70 ps. The same late launch from ``u_core_reset.stage2``
costs the ``dec_valid`` output 25.5 ps of setup at global route.

Four ways to close the late side were tried on the clock-tree database of
run 4 (flow parasitics at SS, arrivals against the port registers' median
or mean):

==============================================  ===============================
Attempt                                         Result
==============================================  ===============================
Late registers to a nearer leaf of the branch   2 of about 20 found one in 40 um
Repeater on leaf wires over 60 um (7)           late side 79.1 -> 94.8 ps
``-balance_levels``, branch buffers at 25 um    median 718 ps, late side 128 ps
Buffer the others toward the late group         -24.3 to +40.6 ps of the mean
==============================================  ===============================

Moving late registers up the tree had been tried on run 3's tree, where it
loaded the trunk nets and made most port registers late. The last row delays
every port register that arrives more than 65 ps ahead of the latest one by
a ``BUFx4`` at its clock pin, three rounds at most, and used 227 buffers:

::

  BEFORE target 536.6 min -38.7 max 79.1
  ROUND 0: 199 buffers so far, min -39.3 max 43.0 around mean 572.7, 0 over 47.15
  ROUND 1: 227 buffers so far, min -24.3 max 40.6 around mean 575.1, 0 over 47.15

It replaces the step in ``flow/cts_post.tcl``, and run 4c takes run 4's
placement through the tree and global route with it (section 5).

4 Register names
================

The stock synthesis names each flop after its register with the cell type
appended (``u_ctrl.cfg_ack$_DFFE_PP_``). ``flow/synth.tcl`` now names 19,524
of the 19,529 flops exactly after their register bit. Sign-off's rtl check
on the floorplan database of run 4 still leaves registers unpaired:

::

  fail registers: 6530 of 18587 registers' next states differ from the RTL
  note: 1759 registers of the RTL have no partner: u_ctrl.r_finished[0], ...

``u_ctrl.r_finished[0]`` is the name of a flop in that netlist, so name
matching alone does not explain it. Of the 105 points that differ and the
233 that are undecided, 102 and 233 are the sample streams' ``slot`` arrays,
whose flops take the name of the array's first word with a flattened bit
index (``slot[0][92]``). The cause of the rest was not found.

5 Routed layout
===============

Run 4 was routed and written to GDS with the tree of section 3 (before the
port-register change). Global routing had no overflow (1.41 m), detailed
routing took 54 minutes and left one marker, and the flow's final report
reads:

::

  [INFO DRT-0199]   Number of violations = 1.
  violation type: Metal Spacing
          srcs: net:net15111 net:VSS
          bbox = (134.2800, 46.9970) - (134.2980, 47.0110) on Layer M3
  worst slack max -12.15
  worst slack min -16.38
  tns max -233.97

The setup miss ends at ``u_pdec.u_row.g_extrinsic.u_out.bank_wdata[625]``
and the hold miss at ``u_xbuf.g_bank[3].u_sram.u_ram/wd_in[76]``. The marker
is of the same kind as run 3's (M3 spacing to VSS, about 47 um up, at the top
edge of the ``fakeram7_64x28`` row). The total wire length is 1.133 m.

The clock-slew check on the routed layout of run 4 fails at every corner,
mostly on leaf-buffer inputs of the gated detector trees, so the tree
builder's clock-net repair did not hold the SDC's 70 ps clock-path limit:

::

  clock slew SS func: 254.0 ps at clkbuf_leaf_92_u_det.u_win[6].u_win.gclk/A (limit 70.0), 733 of 24695 pins over: FAIL
  clock slew TT func: 244.0 ps at clkbuf_leaf_92_u_det.u_win[6].u_win.gclk/A (limit 70.0), 506 of 24695 pins over: FAIL
  clock slew FF func: 241.5 ps at clkbuf_leaf_92_u_det.u_win[6].u_win.gclk/A (limit 70.0), 446 of 24695 pins over: FAIL

The slew is nearly the same at FF as at SS, which points at long wires
ahead of those leaf buffers rather than weak drivers. The GDS stack check
passes on run 4 (no shape on M8, M9, V7 or V8).

Run 4c takes run 4's placement through the new port-register step and
global route (two threads). After the tree the port registers are within
-18.9 to +28.1 ps of their mean, setup is +6.35 ps and hold -22.8 ps. Global
routing had no overflow (1.41 m), and after its repair setup is -35.71 ps
(TNS -4,296 ps) at ``u_pdec.u_column.decide_hold[517]`` and hold +7.79 ps.
That setup miss is worse than run 4's -25.5 ps at the same stage and lies in
the column decoder, away from the port registers; its cause was not read
before the session ended.

6 Not run
=========

Sign-off has not run on run 4 or 4c. The ECO on the routed database, the
views from it, the own checks and the whole sign-off run remain, as do the
causes of the routing marker and of the setup miss on the row decoder's
extrinsic path.
