=====================================
Run 7 ECO: Clock Nets, Hold and Slew
=====================================

1 What was run
==============

The ECO of section 13.1 of the plan ran on the routed layout of run 7 (flow
variant ``r7``, clock-tree stage of ``905095c``) with eight threads, with the
scripts of ``460306e``. Its four passes are the flow variants ``eco_clock``,
``eco_clock2``, ``eco`` and ``eco2``, in the order that ``make eco`` runs
them from ``6784b13``.
Sign-off had judged run 7 itself with five misses: setup -5.1 ps at SS on
one endpoint, hold -16.1 ps at FF on 30 endpoints and -2.6 ps at TT, two
port registers 49.7 ps from the mean, 27 register clock pins over 60 ps at
TT (100.6 ps), and 27 data pins over 320 ps at SS.

2 Router stop on pin access
===========================

The earlier hold ECO had stopped on run 7, as on runs 3 and 5, with

::

  [ERROR DRT-1231] Pin u_det.u_win\[0\].u_win.u_backward_apriori.slot\[1\]\[4\]/SE does not have access point
  [ERROR DRT-1231] Pin u_xbar_req.g_bank\[3\].wdata\[7\]/D does not have access point

The first clock pass, which changed other cells, stopped at its third
iteration on the same two pins, so the stop belongs to run 7's routing and
not to the cells that an ECO adds. The router raises this error when a pin
of a net that it takes up in a window has no access point inside that
window, and it finds the pins of a routed net through the wires that end on
them. A routed wire that lands on a pin where this session's pin access
placed no access point, with the pin's access points across the window's
edge, therefore stops it. The router of each pass now runs in a process of
its own, and when it stops, the next attempt takes up every net of the
cells named in the log, which the router then routes from their global
routes.

==============  ========  =================================  =====================================
Pass            Attempt   Nets taken up again                Markers by iteration
==============  ========  =================================  =====================================
``eco_clock``   1         2,282                              3,771, 631, stop (DRT-1231, 2 pins)
``eco_clock``   2         2,282 and 10                       3,790, 631, 547, 0
``eco_clock2``  1         1,169                              2,006, 482, stop (DRT-1231, 1 pin)
``eco_clock2``  2         1,169 and 5                        2,022, 481, 421, 4, 2, 0
==============  ========  =================================  =====================================

3 Clock nets
============

Routed clock wires detour around the macro columns, where M6 is the only
horizontal layer over the macros, so nets that the tree stage's estimate
left under 60 ps reached 140.6 ps at SS. The clock pass judges each net on
the extraction of the routed layout and splits it or gives it a stronger
driver. It also moves port registers more than 35 ps after the mean to an
earlier clock net of their own gate. The late ones were the last registers
of scan chains 0 and 1 (window 7's forward acquisition, which drive
``scan_out``) and the last of chain 2, which the tree stage's list of port
registers left out. The tree stage now counts ``scan_out`` drivers as port
registers (``e107a29``).

The first pass left an ``ICGx5`` output into each single SRAM clock pin at
69 to 74 ps, a new repeater net at 83.8 ps whose route detoured again, and a
leaf net at 91.8 ps whose ``BUFx16f`` driver lies within 30 um of its loads.
The pass now counts the driver's output pin, splits a net whose strongest
driver stays slow, and runs twice.

=====================================  ================================  ================================
Figure (own measurement)               Pass ``eco_clock``                Pass ``eco_clock2``
=====================================  ================================  ================================
Clock nets over 60 ps at SS            34                                17
Buffers added, drivers resized         53, 2                             8, 13
Port registers around the mean (SS)    -21.1 to +52.5, 3 over (before)   -21.9 to +29.1, 0 over
Clock slew, ``make check-clock-slew``  91.8 ps SS, 7 of 25,355 over      59.8 ps SS, 53.0 TT, 51.9 FF,
                                       (run 7: 140.6 ps, 42)             0 of 25,371 over
Flow setup, hold after the pass        +7.3 ps, -17.0 ps                 +10.0 ps, -17.9 ps
=====================================  ================================  ================================

The port-register figures are the passes' own, read at SS in their sessions
before the changes (after the moves, the first pass estimated +30.4 ps for
the moved registers without their new wires). The slew and slack figures
are ``make check-clock-slew`` and the flow's final report on each pass's
extraction.

4 Slew, setup and hold
======================

The timing pass repairs slew and capacitance with a 10% margin, setup by
sizing and Vt swap only, and hold with ``BUFx2`` chains to 10 ps at FF and
SS, each on the extraction of the layout before it. Its new buffers and
nets are judged before they are routed, without wires. After the first
timing pass (``eco``) the flow's report found hold at -1.7 ps at FF, and
sign-off judged that layout in full (``--record``, ``build/signoff/eco``)::

  OPEN  slack        37 of 39 items passed, 909 s
        fail hold/func/FF: -0.001729 ns (at least 0), u_det.u_win[3].u_win.llr_tile[6]/QN to u_xbar_req.g_bank[2].wdata[6]/D; 2 of 40750 endpoints miss
  OPEN  electrical   5 of 13 items passed, 906 s
        fail slew/func/SS: 8 pins over; worst _174917_/A 0.443 ns (at most 0.32), wire26494/Y 0.4401 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst wire26494/Y 23.5 fF (at most 23.04)
  OPEN  clocks       15 of 16 items passed, 1583 s
        fail port_skew/func/SS/clk_core: 0.055101 ns (at most 0.04715), u_pdec.u_column.decide_hold[335]/CLK at 0.5245, mean 0.4694; 1 of 320 port registers over
  SIGNOFF FAIL walleye_teq (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

``wire26494`` is a buffer that the first pass's slew repair put on a long
net, judged without its new wires. The record check failed only because
the pending list still held a row for it, and the pending list is read when
a run starts. The clock-pin slew at TT passed at 43.6 ps (run 7: 100.6 ps),
setup at +10.2 ps and the drop at 1.97% VDD and 1.97% VSS.

The port register over the limit is the first register of scan chain 5,
behind ``scan_in[5]``, which sign-off counts among the 320 port registers
and which the tree stage's and the ECO's own lists (313) left out. It
arrived at 0.507 ns on run 7 and at 0.5245 ns after the ECO. Both lists now
follow ``scan_in`` through its buffers to the chain's first register, and
count 320 on this layout, the same set as sign-off, but no pass has run
with them.

The timing pass therefore runs twice, the second time (``eco2``) on the
first one's extraction.

============================  ===============================  ===============================
Figure                        Pass ``eco``                     Pass ``eco2``
============================  ===============================  ===============================
Slew repair                   19 nets, 19 buffers, 1 resized   9 nets, 5 buffers, 2 resized
Setup repair                  none needed                      none needed
Hold endpoints below 10 ps    36, 44 ``BUFx2``                 2, 2 ``BUFx2``
Cells changed, nets routed    64, 2,161                        9, 319
Router attempts, markers      2 (DRT-1231 on                   1: 761, 252, 236, 2, 2, 0
                              ``decide_hold[112]/SI``),
                              3,117, 392, 318, 2, 0
Flow setup, hold              +10.2 ps, -1.7 ps                +10.1 ps, +0.3 ps
============================  ===============================  ===============================

5 Sign-off of the ECO's layout
==============================

Sign-off judged the layout after the second timing pass in full
(``signoff run signoff/walleye_teq.toml -j 6 --record``, variant ``eco2``,
``build/signoff/eco2``)::

  PASS  slack        39 of 39 items passed, 739 s
  OPEN  clocks       15 of 16 items passed, 1324 s
        fail port_skew/func/SS/clk_core: 0.054372 ns (at most 0.04715), u_pdec.u_column.decide_hold[335]/CLK at 0.5235, mean 0.4691; 1 of 320 port registers over
  FAIL  electrical   5 of 13 items passed, 731 s
        fail slew/func/SS: 9 pins over; worst _174917_/A 0.4491 ns (at most 0.32), wire26550/Y 0.4444 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst wire26550/Y 23.72 fF (at most 23.04)
  SIGNOFF FAIL walleye_teq (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, levels, faults, record

Setup and hold now pass at every corner and mode (setup +10.1 ps at SS,
hold +0.3 ps at FF and +6.1 ps at TT), and so do the clock-pin slew at TT
(43.6 ps), DRC, LVS, routing, IR drop, the function checks and the record,
which this run wrote to ``runs/signoff.csv``. Electrical failed rather than
stood open because the pending list, read when the run started, had no
row for it.

==================================  ========================  ======================  ======================
Figure                              Run 7                     7e (``eco``)            7f (``eco2``)
==================================  ========================  ======================  ======================
Setup at SS (ps)                    -5.1 (1 endpoint)         +10.2                   +10.1
Hold at FF (ps)                     -16.1 (30 endpoints)      -1.7 (2 endpoints)      +0.3
Hold at TT (ps)                     -2.6 (1 endpoint)         met                     +6.1
Port registers from the mean, SS    49.7 ps, 2 of 320 over    55.1 ps, 1 over         54.4 ps, 1 over
Clock-pin slew at TT                100.6 ps, 27 pins         43.6 ps, none           43.6 ps, none
Slew at SS                          330.8 ps, 27 pins         443 ps, 8 pins          449 ps, 9 pins
Capacitance                         met                       23.5 fF, 1 pin          23.7 fF, 1 pin
Static drop VDD, VSS                1.94%, 1.96%              1.97%, 1.97%            1.97%, 1.97%
Own clock slew at SS (70 ps)        140.6 ps, 42 pins         60.3 ps, none           59.7 ps, none
==================================  ========================  ======================  ======================

The own checks passed on the layout of 7f: ``make check-stack``,
``make check-layout`` (SLVT 16.97%), ``make check-clock-slew`` (59.7 ps at
SS, 53.0 at TT, 52.0 at FF), ``make scan-shift`` (8 chains) and
``make four-state``, and ``make check-ir`` on this run's report.

6 What is open
==============

- One port register, the first of scan chain 5, is 54.4 ps from the mean
  at SS. The port-register lists now count the chain heads (``6784b13``),
  which no pass has used yet.
- Slew and capacitance on one net that both timing passes buffered at its
  driver end, across the extrinsic field, because the pass judges its new
  nets without wires. The repair should place a repeater near the far load
  and be judged on extracted wires.
- The router's DRT-1231 stops were worked around by starting again, not
  removed.
- A clean ``make signoff`` was not run. The clock passes of this layout ran
  with the port-register lists of ``460306e``.
