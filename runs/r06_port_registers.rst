==========================================
Runs 6 and 7: Port Registers at the Mean
==========================================

1 What was run
==============

Run 6 is the flow in the variant ``r6``, eight threads, on the RTL of
``3a3f1b9`` with run 5's synthesized netlist (synthesis of ``cd86175``
unchanged), the floorplan and two-cut rail via stacks of ``7ff9857``, and
the clock-tree stage of ``e4b9aaf``. It was taken through global routing.
Its detailed routing was stopped at 70% of the first iteration once run 7
had shown better figures at global route.

Run 7 takes run 6's placement through the clock-tree stage of ``905095c``
and on to GDS in the variant ``r7``, eight threads.

2 Port registers
================

Sign-off holds each port register of ``clk_core`` within 5% of the period
(47.2 ps) of the mean clock arrival of all registers of the clock. In run 5
the tree stage instead delayed every port register toward the latest one,
with 685 ``BUFx4`` at their clock pins, and sign-off found them up to
152.4 ps after the mean (307 of 320 over). With those buffers taken out of
run 5's tree database and the arrivals read at SS in a session of their own,
the port registers were -19.9 to +161.6 ps around the mean of all registers.
They are late for three reasons:

- The free register tree and the sample buffer's gated trees sit behind the
  delay buffers that the tree builder adds at their roots to balance them
  against the deep detector trees.
- The clock-net repair adds repeaters on the long leaf wires to the west
  edge, where the sample registers sit next to their pins.
- Four sample-buffer control registers of run 5 hung on a leaf behind four
  repair repeaters in a row.

The tree stage (``flow/cts_post.tcl``) now aims at the mean of all registers
in four steps: delay buffers ahead of port registers that are late on
average are taken out, a gated tree whose port registers are still late
moves its clock gate up its branch, late leaf buffers and single late port
registers move to a nearby clock net of their own gate that arrives early
enough (a round that leaves more of them outside the aim is undone), and
early ones get a buffer at their clock pin. Arrivals are read in the tree
stage's own session, which agreed with a fresh session on every port
register to 0.1 ps.

=====================================  ======================  ===============
Tree (SS, placement estimate)          Around the mean (ps)    Over 47.2 ps
=====================================  ======================  ===============
Run 6, after the clock-net repair      -10.4 to +120.9         243 of 306
Run 6, delay buffers out (4)           -9.9 to +123.6          59
Run 6, 11 leaf and register moves      -26.3 to +66.2          41
Run 7, delay buffers out (4)           -9.9 to +123.6          59
Run 7, one clock gate moved            -39.8 to +123.9         20
Run 7, 7 moves, 3 delay buffers        -26.0 to +31.8          0
=====================================  ======================  ===============

In run 6 all 41 were in the tree of ``u_sbuf.g_entry[3]``, whose H-tree
leaves end 45 um east of its west-edge registers, with a repair repeater on
each of those wires. Its clock gate now takes its clock one buffer higher,
which moves the whole tree 56 ps earlier.

3 Global route
==============

Both runs routed globally without overflow. The tree stage of both ended at
setup +5.0 ps. After global routing and its repair:

=====  ==========  ===========  ============  ===========  ================
Run    Wire (m)    Setup (ps)   TNS (ps)      Hold (ps)    Hold buffers
=====  ==========  ===========  ============  ===========  ================
5      1.396       -7.9         -122          -37.4        3
6      1.389       -32.3        -3,366        +8.9         941
7      1.394       +4.6         0             +10.6        38
=====  ==========  ===========  ============  ===========  ================

Run 6 started its setup repair at -169.9 ps on global-route parasitics. Its
252 failing endpoints after repair were all in ``u_pdec.u_row``. The worst
path starts at the configuration register ``u_pdec.row_beta[2]`` on the free
register tree, clocked at 579 ps behind nine root delay buffers and a 75 ps
wire, and ends in the row decoder's tree, clocked at 401 ps. Why run 7's
tree, which differs from run 6's only in the port-register step, avoids it
was not read.

4 Clock-net repair on global routes
===================================

The own clock-slew check of run 5 found 178.0 ps at SS on a repair repeater
fed by a 50 um net. Its global route zigzags over the extrinsic field on M5
and M6 between y = 53 and 85 um, where M6 is the only horizontal layer above
the macros. The clock-net repair was tried again on run 5's global-route
database with global-route parasitics: 39 clock nets were over 60 ps, the
repair added 90 buffers and resized 34 drivers, and 28 nets were still over
(worst 184.8 ps), most of them new nets that detoured as well. The step was
not taken into the flow.

5 Hold ECO
==========

The ECO of run 3 stopped in detailed routing on a scan-enable pin without
an access point (DRT-1231). It was tried on run 5's routed database three
times, and stopped each time on the same kind of pin
(``u_pdec.u_row.g_word[3].u_lrp.contrib_syndrome[0]/SE``), after 145 delay
buffers at 94 endpoints, 4,096 to 4,368 nets taken up for routing:

- with the nets of the cells around each new cell taken up as well,
- with every unchanged cell held in place while the new ones were
  legalized,
- with filler placed after the routing, as in the flow's own stages.

The pin access step itself reported no pin without an access point. The
ECO now also keeps two sites clear on each side of each new cell.

6 Synthesis warnings
====================

The 60 synthesis warnings on read-mux wires without a driver, first seen in
run 5, were read in the synthesis log and the RTL. ``u_ctrl`` keeps three
per-frame configuration copies (``logic [14:0] frame_cfg [3]``) and reads
them with two-bit slot indices (``choice_sslot`` and ``r_sslot``, which run
from 0 to 2). Mapping the array to word registers builds a four-way read
mux for each of the two reads, and its fourth input, for index 3, has no
word behind it. That gives 15 bits for each read, once in the module and
once in the flattened design. The index never reaches 3, so the undriven
input is never selected.

7 Routed layout and sign-off
============================

Run 7's detailed routing took 46 minutes and ended with no marker. The
flow's final report read setup -5.05 ps at SS and hold -16.12 ps at FF. The
whole sign-off run was ``signoff run signoff/walleye_teq.toml -j 6
-D variant=r7``, without ``--record``:

::

  OPEN  electrical   11 of 13 items passed, 986 s
  OPEN  slack        34 of 39 items passed, 1034 s
  OPEN  clocks       13 of 16 items passed, 1606 s
  FAIL  routing      6 of 7 items passed, 2669 s
          fail pending/*: nothing fails under the pending row walleye_teq:routing: remove the row
  PASS  ir           2 of 2 items passed, 2399 s
  PASS  drc          3 of 3 items passed, 3149 s
  SIGNOFF FAIL walleye_teq (not signed off): 25 passed; failed: routing, record;
               open: slack, clocks, electrical

Routing failed only on its pending row, which was then removed: the M3
marker at the rail via stacks is gone with the two-cut stacks. The record
check failed because setup and hold moved beyond its tolerance from the
figures recorded on run 5. A session of its own on the routed layout with
the flow's extraction put the 306 port registers that the tree stage
balances at -17.8 to +29.9 ps around the mean of all registers at SS.
Sign-off counts 320 port registers, among them registers of window 7's
forward acquisition (``u_det.u_win[7].u_win.g_acquire``) that the tree
stage's own list leaves out, and two of those are just over at SS
(49.7 ps). At TT and FF every port register is within the limit
(38.6 ps and 32.4 ps).

==============================  ===============================  ===============================
Item                            Run 5                            Run 7
==============================  ===============================  ===============================
Setup at SS                     -15.9 ps, -31.9 ps on smp_ready  -5.1 ps (1 endpoint)
Hold, worst corner              -41.2 ps (FF, 62 endpoints)      -16.1 ps (FF, 30 endpoints)
Port registers from the mean    152.4 ps (307 of 320 over)       49.7 ps (2 of 320 over)
Clock-pin slew at TT            77.2 ps (20 pins)                100.6 ps (27 pins)
Slew over 320 ps at SS          11 pins                          27 pins
Router markers                  1                                0
Static drop (VDD, VSS)          1.80%, 1.96%                     1.94%, 1.96%
Power                           176.5 mW                         176.1 mW
==============================  ===============================  ===============================

The hold ECO (``make eco``) ran on run 7 with the changes of ``2ed1148``.
It found 30 hold endpoints below 10 ps, added 35 delay buffers and took up
2,221 nets. Its detailed routing went through two iterations (4,380 and 679
markers) and stopped in the third:

::

  [ERROR DRT-1231] Pin u_det.u_win\[0\].u_win.u_backward_apriori.slot\[1\]\[4\]/SE does not have access point
  [ERROR DRT-1231] Pin u_xbar_req.g_bank\[3\].wdata\[7\]/D does not have access point

The second pin is the D pin of a hold endpoint, whose new delay buffer
drives it. Neither the ECO's layout nor its timing was judged, and the
cause of the missing access points was not found. The worst setup path is that of run 6 (section 3) with less
skew, a configuration register on the free register tree into the row
decoder. The clock-pin slew misses sit on clock nets whose global routes
detour over the extrinsic field (section 4).

The own checks of ``make signoff`` were run on run 7's layout
(``FLOW_VARIANT=r7``): ``check-stack``, ``check-layout`` (SLVT 16.98%),
``check-ir`` (on run 7's sign-off report, 1.963% worst), ``scan-shift``
(8 chains) and ``four-state`` pass. ``check-clock-slew`` fails:

::

  clock slew SS func: 140.6 ps at clock_repeater_7815193/A (limit 70.0), 42 of 25249 pins over: FAIL
  clock slew TT func: 131.1 ps at clock_repeater_7815193/A (limit 70.0), 25 of 25249 pins over: FAIL
  clock slew FF func: 127.8 ps at clock_repeater_7815193/A (limit 70.0), 25 of 25249 pins over: FAIL
