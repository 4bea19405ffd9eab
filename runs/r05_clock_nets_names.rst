=========================================
Run 5: Clock Nets, Register Names, Grid
=========================================

1 What was run
==============

Run 5 is the flow from synthesis on the RTL of ``3a3f1b9`` in the flow
variant ``r5``, eight threads. Synthesis and the floorplan are those of
commit ``cd86175`` (array names), the clock-tree stage that of ``1256e01``
(clock-net repair, six port-register rounds). Its placement was also taken
through the tree with the port-register change of ``f3b45f9`` (variant
``r5p``, section 4). The grid change of ``7ff9857`` (section 6) came after
run 5 and is in neither.

2 Register names
================

Sign-off's rtl check left 1,759 RTL registers unpaired on run 4. The check's
``points.txt`` showed that 1,483 of them were words of the sample streams'
``slot`` arrays, and 1,210 of the 1,218 unpaired netlist flops had names
such as ``u_bacq_stream.slot[0][10]``. The front end hands unpacked arrays
to synthesis as memories, and the stock coarse memory passes joined the word
writes of each shift array into one wide word before they were mapped to
flops. The other unpaired RTL registers were merged copies (``dec_addr``,
``xreq_addr``) that the check pairs once the rest lines up.
``flow/synth.tcl`` now maps every memory to word registers right after
``hierarchy``. The check was run on the new synthesized netlist and on its
scan-swapped floorplan netlist (``signoff run ... --only rtl``):

=================================  ==========  ============  =========  =========
Netlist                            Result      Registers     Macro      Unpaired
                                               differing     inputs     (RTL)
=================================  ==========  ============  =========  =========
Run 4, floorplan                   fail        6,530         120        1,759
Run 4, before the scan swap        fail        6,531         120        1,757
Run 5 synthesis, after the change  pass        0 of 19,913   0          0
Run 5 floorplan, after the change  pass        0 of 19,913   0          0
=================================  ==========  ============  =========  =========

The synthesized area changed by 0.04% (39,463.8 to 39,481.0 um2).

Synthesis now warns 60 times that a read-mux wire of a mapped memory has no
driver (``$memory\frame_cfg$rdmux...`` of ``u_ctrl``, for example), which it
did not on run 4. The
structure check finds no undriven net in run 5's final netlist, and the
equivalence, rtl and gate-level checks pass on it, but the cause of the
warnings was not read.

3 Clock nets
============

The own clock-slew check failed on run 4's routed layout (254.0 ps at SS
against the SDC's 70 ps). On run 4c's tree database the slew of every clock
net was read at SS with the flow's clock wire model (M5, 19 ohm/um) in a
session of its own:

::

  261.1  11 loads  188.5 um  clknet_3_7_0_u_det.u_win\[0\].u_win.gclk  BUFx8
  214.7  16 loads  156.5 um  clknet_3_5_0_u_det.u_win\[5\].u_win.gclk  BUFx8
  125.2   1 load     7.0 um  u_sbuf.g_bank\[1\].bank_gclk              ICGx2

The detector window trees hold about 1,100 sinks each over most of the
detector field. The tree builder stops each H-tree at the third or fourth
level and joins every last branch point to its 10 to 20 leaf buffers by
plain wires, which reach 190 um. The clock gates that drive one SRAM stay
``ICGx2``, which is weak for the 25 fF clock pin. The tree builder's own
settings were tried first on run 4c's placement:

=============================================  ===================  ===========
Tree builder setting                           Pins over 70 ps      Worst (ps)
=============================================  ===================  ===========
Run 4c (clusters of 12 in 25 um)               833 of 22,880        261.1
Characterization slew 50 ps, two levels        identical tree       261.1
Four more static H-tree levels                 1,387                280.2
Clusters of 6 in 15 um                         748                  231.0
=============================================  ===================  ===========

None of them shortens the last wires, so ``flow/cts_post.tcl`` now repairs
the clock nets after the tree (plan, section 9.1). On run 5's tree database,
read in a session of its own:

=========================  ===================  ===========
Tree database              Pins over 70 ps      Worst (ps)
=========================  ===================  ===========
Run 4c, before the repair  833 of 22,880        261.1
Run 5, after the repair    0 of 23,453          63.4
=========================  ===================  ===========

::

  [INFO FLW-0936] cts: clock repair round 0, 119 nets over 60 ps
  [INFO FLW-0936] cts: clock repair round 1, 14 nets over 60 ps
  [INFO FLW-0937] cts: clock repair added 235 buffers and resized 20 drivers

Inside the repair's own session the timer kept stale slews on some nets
behind a changed driver (145.7 ps in the session against 14.5 ps for the
same net read afresh), and ``sta::delays_invalid`` did not change that. The
repair therefore adds more buffers than needed on a few nets. Its result is
judged only on a database read afresh.

4 Port registers
================

The repair makes the branches it buffers later. After the tree of run 5 the
port registers were -13.4 to +51.2 ps around their mean at SS (limit 47.2).
The late four are ``u_sbuf.next_slot`` and ``u_sbuf.frame_slot``, on
``clknet_leaf_5_clk_core_regs`` behind the ten delay buffers that the tree
builder uses to balance the register tree against the gated trees and one
repair repeater. The balancing step now brings every other port register to
within 50 ps of the latest (was 65). On run 5's placement (``r5p``):

==========================  ==================  ===========  ==========  =========
Tree                        Around mean (ps)    Setup (ps)   TNS (ps)    Hold (ps)
==========================  ==================  ===========  ==========  =========
Run 5, within 65 ps         -13.4 to +51.2      -22.3        -81         -41.9
Run 5p, within 50 ps        -13.8 to +35.8      -7.7         -9          -42.1
==========================  ==================  ===========  ==========  =========

The spread is from a session of its own at SS, slack from the tree stage's
report with both corners.

5 Global route
==============

Global routing of run 5 had no overflow (1.396 m). After its repair setup is
-7.86 ps (TNS -122 ps) and hold -37.44 ps:

::

  Total          8440975       1952380           23.13%             0 /  0 /  0
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack max -7.86
  worst slack min -37.44

Hold repair stopped at the ``dec_data`` output registers of the packer
(-29.7 ps at ``u_pack.dec_data[11]/D``), whose clocks the port-register
step delays. The worst hold path after the route estimate runs from
``u_det.xreq_addr[48]`` on the detector control tree to
``u_xbar_req.g_bank[0].addr[0]`` at FF, where the clock repair's repeaters
added latency to one branch after the tree builder had balanced it.

6 Router marker
===============

Runs 3 and 4 each left one M3 spacing marker between a signal net and VSS
near y = 47 um. The VSS shape is the M3 pad of a rail via stack from M2 to
M5 (``add_pdn_connect -layers {M2 M5}``), where a VSS strap on M5 crosses
the follow-pin rail. The pad reaches 17 nm past the rail centre, and a
signal via on the first M2 track above the rail reaches down to 31 nm, so
the gap is 14 nm against the 18 nm spacing rule. That track holds the SE pin
of every SDFH flop beside its VSS rail. In run 4 the signal via of net15111
sat on the SE pin of ``u_det.u_win[1].u_win.u_backward_stream.slot[6][3]``
under the pad of the stack at (134.202, 46.980) um. Run 3's location shows
the same geometry in run 4's database, where that pin's via landed outside
the pad.

The stacks now have two cuts a level (``-max_columns 2``, commit
``7ff9857``), which keeps the pad within four M3 tracks. On run 4's
placement the most blocked via spots on one SE pin fall from 15 of 28 to 4,
and the grid study gives 1.86% on VDD and 2.01% on VSS (1.80% and 2.01%
before). The floorplan stage builds the new grid with the same warnings as
before, and the feed points are unchanged. It has not been routed yet.

7 Routed layout and sign-off
============================

Detailed routing took 77 minutes (peak 37 GB) and left one marker, of the
kind described in section 6. The flow's final report read setup -15.90 ps
and hold -40.47 ps. The whole sign-off run was
``signoff run signoff/walleye_teq.toml -D variant=r5 --record``, ten cores,
39 minutes, which wrote ``runs/signoff.csv``:

::

  OPEN  routing      5 of 6 items passed, 2322 s
  OPEN  slack        31 of 39 items passed, 1136 s
  OPEN  clocks       11 of 16 items passed, 1614 s
  OPEN  electrical   7 of 13 items passed, 1130 s
  figures: ... power_mw=176.49 period_ns=0.943 setup_slack_ns=-0.031947 hold_slack_ns=-0.041191 ...

The rtl, ir and record checks failed only on their pending rows, which were
then removed, and the rebuilt check failed because the views were built
beside the run; ``signoff run ... --only rebuilt`` then passed on them. Every
other check passed.

==============================  ===============================  ===============================
Item                            Run 3 (or 4)                     Run 5
==============================  ===============================  ===============================
rtl check                       6,530 differ, 1,759 unpaired     pass
Static drop (VDD, VSS)          3.76%, 3.57%                     1.80%, 1.96%
Setup at SS                     +1.6 ps                          -15.9 ps, -31.9 ps on smp_ready
Hold, worst corner              -0.017 ps (FF)                   -41.2 ps (FF)
Port registers from the mean    118.5 ps                         152.4 ps
Clock-pin slew at TT            123.5 ps                         77.2 ps (20 pins)
Own clock-slew check at SS      254.0 ps, 733 pins (run 4)       178.0 ps, 57 pins
Slew over 320 ps                2 pins                           11 at SS, 20 at FF
Router markers                  1                                1
==============================  ===============================  ===============================

Port skew is measured from the mean arrival of all registers of the clock,
while the tree step brought the port registers toward the latest of them, so
that step aimed at the wrong mean (plan, section 9.1). The clock-net repair
adds buffers after the tree builder has balanced the tree, which widened the
spread of the register clocks at SS to 375 to 592 ps and left hold misses
that the repair at global route could not mend within its setup margin. The
own clock-slew check still fails on routed wires that detour beyond the
repair's estimate. The own stack, layout, IR, scan-shift and four-state
checks pass on run 5. The scan-shift target had read the chain listing of
the variant ``base`` whatever variant it was given, and the clock-gate model
lacked the stronger gates of the repair. Both were fixed after the run.
``make eco`` has not run on run 5.
