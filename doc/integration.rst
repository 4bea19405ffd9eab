==============================
Walleye-TEQ Integration Notes
==============================

1 Placement in the DSP
======================

Walleye-TEQ is one hardened block. The FFE abuts its west edge, where the
``smp_`` pins are, and the RS decoder of the lane is reached from the
``dec_`` pins on the east edge. The register port, clocks, resets and test
pins are on the south edge. The block uses M1 to M7 over its whole outline,
so no parent routing crosses it. The northeast corner (one fifth of the
width by one fifth of the height) is left free of cells and of M1 to M4
routing for the lane's process and thermal monitor.

2 Clocks
========

``clk_core`` (1.06 GHz) and ``clk_reg`` (200 MHz) need no phase or frequency
relation. Both must run while a reset is asserted and for 8 ``clk_reg``
periods after it. In scan shift both clocks run at 100 MHz.

3 Resets
========

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time and are
synchronized inside the block. Each must be held low for at least 3
``clk_reg`` periods plus 3 ``clk_core`` periods (17.8 ns at the functional
clocks). They may be driven from one
system reset. ``rst_core_n`` reaches ``smp_ready`` and ``dec_valid``, and
``rst_reg_n`` reaches ``reg_ack``, through one gate each, so these outputs
fall with their reset pins. The effect of each reset alone is given in the
Interface Specification, section 6.

4 Sample source
===============

The sample port has 380 ps of the cycle outside the block. A source must
mark the first beat of every frame with ``smp_sof`` and send 1,024 beats per
frame. Beats sent before the first frame start are dropped. At W = 8 the
block takes a frame every 2,048 cycles, which is one beat every second
cycle, as long as the sink keeps ``dec_ready`` high during the output burst.
A source at that rate is not held off in steady state, but it must still
wait on ``smp_ready``, which falls under back-pressure and after a reset.

5 Decision sink
===============

The decision port has 470 ps of the cycle outside the block and drives a 20
fF load. The rate of one frame every 2,048 cycles needs ``dec_ready`` high
during the output burst of each frame (900 beats in about 1,020 cycles). A
sink that holds ``dec_ready`` low slows the whole pipeline and, after a few
frames, the sample input, but loses no beat. FRAMES_OUT counts a frame one
``clk_core`` cycle after the handshake of its last beat. After a core reset
the sink must wait for ``dec_sof``, because a frame on the port is cut short
by the reset.

6 Register host
===============

The register port has no synchronizer on ``reg_req``, so the host must be
synchronous to ``clk_reg``. Its inputs and outputs each have 2.25 ns of the
period outside the block. An access takes four ``clk_reg`` periods with a
synchronous host. A configuration write is in effect for frames that start
12 ``clk_reg`` periods after its acknowledge, and reading it back does not
show that the core has it.

7 Test
======

In functional mode ``scan_en`` and ``test_mode`` are tied low and
``scan_in`` may be tied low. For scan shift, ``scan_en`` and ``test_mode``
are high, both clocks run at 100 MHz and both resets are held high. The 8
chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched in the
layout, so ``scan_out`` is tied low in the RTL and is driven only in the
netlist that is handed off. SRAM contents are lost in shift mode.

8 Power
=======

VDD and VSS enter at M7 feed points, which the LEF abstract shows as pins.
The VDD points are on a 30 um grid (96 points), and the VSS points on the
same grid moved 15 um east and 7.5 um north (84 points). Every feed point
must be connected. The static drop limit of 3% per rail is used entirely
inside the block, so the parent's own drop to the feed points comes on top
of it and must be budgeted by the parent. For analysis the macros draw 3.0
mW per 256x128 and 0.8 mW per 64x28 at 1.06 GHz (48.4 mW at W = 8). With
70 mW of logic assumed, the drop is estimated at 12.0 mV on VDD and 9.9 mV
on VSS. The logic power is measured on the workload run.

9 Hand-off views
================

``make views`` builds the views listed below into ``build/views`` from the
final database, after ``make eco``.

============================  ====================================================
View                          Contents
============================  ====================================================
``walleye_teq.gds``           routed layout, no shape on M8, M9, V7 or V8
``walleye_teq.lef``           seven-metal outline, signal pins, VDD and VSS pins at
                              the M7 feed points, obstructions on M1 to M7
``walleye_teq_ss.lib``        timing model at SS, functional mode
``walleye_teq_ff.lib``        timing model at FF, functional mode
``walleye_teq.v``             routed gate-level netlist with scan chains
``walleye_teq.spef``          extracted parasitics of the routed layout
``walleye_teq.sdc``           functional-mode constraints as the flow wrote them
Seven-metal set-up            ``scripts/platform7.py``, which derives the LEF,
                              layer RC and GDS layer map from the installed kit
============================  ====================================================

Each timing model is written in a session that loads only its own corner,
from constraints without a driving cell on the inputs. The models leave out
the 5% OCV and the 10% SRAM derate, which the parent applies. The shift-mode
constraints are ``flow/constraints/shift.sdc`` and have no model of their
own. A model keeps one arc per output, the latest. At FF the arcs of
``dec_valid`` and ``smp_ready`` come from the reset release through the
output gate, and on the clock-tree database they were 80 to 100 ps later
than the earliest data arrival, so
hold at the parent on these two outputs must be judged on flat timing.
