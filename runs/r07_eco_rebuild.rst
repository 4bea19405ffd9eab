==========================================
Run 7 ECO Rebuilt: Dont-Use List and Heads
==========================================

1 What was run
==============

The four passes of ``make eco`` ran again on the routed layout of run 7
(flow variant ``r7``) with eight threads, with the scripts of ``ce5ce43``:
``make eco-clock2 FLOW_VARIANT=r7 -o final`` and then
``make eco FLOW_VARIANT=r7 -o final -o eco-clock -o eco-clock2``. They
replace the passes of the first ECO (runs 7e and 7f, Run 7 ECO: Clock Nets,
Hold and Slew), which had left two misses: the first register of scan
chain 5 at 54.4 ps from the mean arrival at SS, and nine pins at SS over
320 ps on one net.

2 Causes
========

2.1 Weak repeaters
------------------

The slew misses of 7f lay on nets driven by ``HB1xp67``, a hold buffer
of x0.67 drive, which the flow never places::

  Driver pins
   wire26550/Y output (HB1xp67_ASAP7_75t_L) (272, 41)
  Load pins
   _174917_/A input (INVx1_ASAP7_75t_L) 0.44-0.60 (181, 38)

Every stage of the flow sets the dont-use list itself, and the timing pass
did not, so its slew repair chose the smallest buffer of the library for
17 repeaters. Repeating that repair on 7f's extraction with the list set
gave ``BUFx2`` and brought the pin to 84 ps. The timing pass now sets the
list.

The other pins of 7f over the limit were the two loads of a 39 um net from
an ``INVx1`` that carries 23 fF, because its route detours around a macro
column. ``repair_design`` found them but changed nothing, since it sizes
with its own wire model::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0034] Found 5 slew violations.
  final |     +0.0% |       0 |       0 |             5 |         0

The pass now sizes the driver of every pin still over a limit up by one
step at a time, on the extraction that a resized cell keeps, until each
pin of its net is 5% under the limit. On 7f's layout a single step
(``INVx1`` to ``INVx2``) cleared every pin (a dry run of the pass, stopped
before placement).

2.2 Margins in the wrong unit
-----------------------------

The timing pass wrote its hold margin, setup floor and setup margin in ns
(0.010, 0.030, 0.005), while the session works in the Liberty unit, ps.
The hold margin in effect was 0.01 ps, which is why 7f ended at +0.3 ps.
The pass now buffers hold endpoints below 2 ps, while setup keeps 25 ps,
and repairs setup to 5 ps, the flow's own margin. A 10 ps hold margin
would have buffered 151 endpoints of 7f, and sign-off's worst hold matched
the pass's own figure on 7f within 0.1 ps (0.3 against 0.32 ps).

2.3 Scan chain heads
--------------------

The clock passes now count the chain heads among the port registers
(``6784b13``), 320 as sign-off does. On run 7 the head of chain 5 lay
7 ps after the mean. The first clock pass split its leaf net, which made
it late (59.5 ps after the mean on that pass's extraction), and the second
pass, which counts it now, moved it to an earlier net of its own clock
gate.

3 Passes
========

The passes are listed below. The figures are the passes' own logs and the
flow's final report on each pass's extraction, at the worst scene.

=====================================  =============  ==============  ============  ============
Figure                                 ``eco_clock``  ``eco_clock2``  ``eco``       ``eco2``
=====================================  =============  ==============  ============  ============
Port registers from the mean (before)  -21.1, +52.5   -21.8, +59.5    -22.2, +31.6  -22.3, +34.8
Late port registers moved              4              1               none          none
Clock nets over 60 ps                  47             3               none          none
Buffers added, drivers resized         53, 15         6, 0            n/a           n/a
Slew nets repaired, size steps         n/a            n/a             19, 1         0, 1
Hold endpoints below 2 ps, buffers     n/a            n/a             52, 62        2, 2
Cells changed, nets routed again       68, 3,002      6, 307          83, 2,810     3, 160
Router attempts                        2              2               2             1
Flow setup after the pass (ps)         +7.4           +10.1           +10.0         +10.5
Flow hold after the pass (ps)          -21.8          -22.5           +0.2          +2.0
Wall time                              63 min         64 min          72 min        41 min
=====================================  =============  ==============  ============  ============

The first attempt of each of the first three passes stopped at the
router's third iteration on one pin (DRT-1231)::

  [ERROR DRT-1231] Pin u_det.u_win\[0\].u_win.u_backward_apriori.slot\[1\]\[4\]/SE does not have access point
  [ERROR DRT-1231] Pin u_pdec.u_column.decide_hold\[550\]/D does not have access point
  [ERROR DRT-1231] Pin u_pdec.u_column.decide_hold\[112\]/SI does not have access point

The first and the third are the pins of the first build. The second
attempts took up the five nets of the named cell and ended with no marker
(markers by iteration 4,516, 715, 628, 14, 1, 1, 0 in the first pass). A
trial of the second clock pass that also took up the small nets of every
cell on a clock net that is routed again (628 nets instead of 307) stopped
on the same pin, so the restart stays.

The flow's report on the layout of ``eco2`` lists no slew, capacitance or
fanout violation, and the own clock-path check passes at every corner and
mode (``make check-clock-slew``: 60.6 ps at SS, 52.9 ps at TT, 51.8 ps at
FF, 0 of 25,367 pins over 70 ps).

4 Sign-off
==========

Sign-off judged the layout of ``eco2`` in full with an empty pending list
(``signoff run signoff/walleye_teq.toml -j 8 --record``,
``build/signoff/s7eco2``)::

  PASS  electrical   13 of 13 items passed, 918 s
  PASS  slack        39 of 39 items passed, 922 s
  PASS  clocks       16 of 16 items passed, 1527 s
  PASS  ir           2 of 2 items passed, 1763 s
  PASS  drc          3 of 3 items passed, 2028 s
  figures: ... power_mw=176.31 period_ns=0.943 setup_slack_ns=0.010474 hold_slack_ns=0.00204 ...
  SIGNOFF PASS walleye_teq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. A second whole run with
the release bars (``--release -j 12``, ``build/signoff/s7release``) passed
as well, with the record compared::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS walleye_teq: 30 passed; not applicable: frozen, antenna, levels, faults

The table compares the
two builds of the ECO on run 7.

==================================  ========================  ========================
Figure                              7f (first build)          7g (this build)
==================================  ========================  ========================
Setup at SS (ps)                    +10.1                     +10.5
Hold at FF, TT, SS (ps)             +0.3, +6.1, n/a           +2.0, +7.5, +14.2
Port registers from the mean, SS    54.4 ps, 1 of 320 over    33.3 ps, none over
Port registers, TT and FF           39.1 ps, 30.1 ps          23.6 ps, 20.7 ps
Clock-pin slew at TT                43.6 ps                   43.6 ps
Slew at SS                          449 ps, 9 pins over       312.3 ps, none over
Capacitance                         23.7 fF, 1 pin over       19.5 fF, none over
Static drop VDD, VSS                1.97%, 1.97%              1.965%, 1.965%
Own clock slew, SS, TT, FF          59.7, 53.0, 52.0 ps       60.6, 52.9, 51.8 ps
SLVT share                          16.97%                    16.97%
==================================  ========================  ========================

The own checks passed on the layout of 7g: ``make check-stack``,
``make check-layout`` (SLVT 29,255 of 172,388 cells), ``make
check-clock-slew`` (0 of 25,367 pins over 70 ps), ``make scan-shift``
(8 chains, with ``FLOW_VARIANT=r7`` so that the chain listing is run 7's;
the first call read the listing of the base variant and failed on five
chain lengths), ``make four-state`` and ``make check-ir`` on this run's
report. ``make views`` rebuilt the LEF abstract unchanged and the two
Liberty models, and its checks passed (482 figures per corner).

5 What is open
==============

- This is sign-off of run 7's layout through ``make eco``, not of a clean
  ``make signoff``, which has not been run. A clean run builds a different
  layout, since the tree stage now counts the chain heads, and at eight
  threads takes about seven hours.
- The router's DRT-1231 stops are worked around by starting again, at
  about 25 minutes each, not removed.
- The timing pass still judges its new nets without wires. On this layout
  its second pass and the size steps on the extraction left the worst slew
  pin at 312.3 ps against 320 ps.
