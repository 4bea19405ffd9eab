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
