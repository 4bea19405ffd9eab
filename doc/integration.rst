==============================
Walleye-TEQ Integration Notes
==============================

1 Block
=======

Walleye-TEQ is a hardened block of the DSP, placed 104 times. It is closed
flat in ASAP7 on the seven metals M1 to M7 and holds 22 SRAM macros. It runs
on ``clk_core`` at 1.06 GHz (943 ps) and ``clk_reg`` at 200 MHz, and it
leaves M8 and M9 to the parent.

The views in ``views/`` and the figures of sections 2 to 10 come from the
routed layout of run 12 (flow stages of run 9 at ``6d3d328``, the four
passes of ``make eco`` with the scripts of ``d6a30ae``, flow variant
``eco2``, RTL ``3a3f1b9``), which sign-off passed in full, described in the
run record Runs 11 and 12: the Resumed Clean Run and the Clock Pass's
Estimate. The tables of sections 5, 6.2, 6.3 and 10 were printed for that
run by ``scripts/integration_tables.py`` from the view logs of ``make
views`` and the output of the sign-off command. Run 13, the clean run of
release 1.0 at ``080f6e9``, built the same layout and the same views again
from an empty build folder (run record Run 13: the Clean Run of Release
1.0), so the figures hold for the released views.

2 Hand-off views
================

2.1 Contents
------------

The views are listed below. ``make views`` writes them into ``build/views``
and copies the abstract and both timing models into ``views/`` of the
repository.

============================  ==================================================  ==================================
View                          Contents                                            Made by
============================  ==================================================  ==================================
``walleye_teq.gds``           routed layout, no shape on V7, M8, V8 or M9         copy of the flow's final GDS
``walleye_teq.lef``           outline, signal pins, VDD and VSS pins at the M7    ``flow/views/abstract.tcl``
                              feed points, obstructions on M1 to M7
``walleye_teq_ss.lib``        timing model at SS (0.63 V), functional mode        ``flow/views/timing_model.tcl``
``walleye_teq_ff.lib``        timing model at FF (0.77 V), functional mode        ``flow/views/timing_model.tcl``
``walleye_teq.v``             routed netlist with the scan chains, without        ``flow/views/abstract.tcl``
                              physical-only cells
``walleye_teq.spef``          parasitics extracted by the flow, one file for      copy
                              both corners
``walleye_teq.sdc``           functional constraints as the flow wrote them       copy with a generated line
============================  ==================================================  ==================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
after which the supply pins are replaced by one square per feed point. Each
model is written by ``write_timing_model`` in an OpenROAD session that loads
only the libraries of its own corner, with the extracted SPEF and the
functional constraints read without a driving cell. The writer leaves out
input and output delays, port loads and derates, so the models carry neither
the 5% OCV derate nor the 10% SRAM derate of the block's constraints. The
parent applies its own.

2.2 Building the views
----------------------

The views are built from the flow's results and no flow stage is run again.
``make views`` builds them from the ECO's layout, the one that sign-off
reads. ``VIEWS_SOURCE`` names another results folder, ``VIEWS_STAGE``
to ``6_final`` and ``VIEWS_DIR`` to ``build/views``. The feed points are
found on the database by ``scripts/feed_points.tcl``, the script that also
writes the sign-off list ``signoff/feed_points.toml``. A layout built before
a change of the grid needs both files of its own time, given as
``VIEWS_FEED_SCRIPT`` and ``VIEWS_FEED_SIGNOFF``.

``make views`` checks the views as listed below and copies them into
``views/`` only when every check has passed. Sign-off compares the copies
in ``views/`` with those in ``build/views`` through ``signoff/views.toml``.

==================================  ==========================================================  ==============================
Script                              Compares                                                    Run 12
==================================  ==========================================================  ==============================
``scripts/check_abstract.tcl``      the LEF as OpenROAD reads it against the database:          pass
                                    outline, each signal pin by name, direction, layer and
                                    box, the supply pins against the feed points of the
                                    database and of sign-off, obstructions on M1 to M7 and
                                    over the keep-out, no layer above M7
``scripts/compare_timing_model.*``  every setup and hold constraint, clock-to-output arc and    pass, 482 figures per corner,
                                    clock tree arc of a model against flat timing of the        largest difference 0.01 ps
                                    routed database in a session of the same corner, in the
                                    writer's conditions, within 1 ps
``scripts/clock_latency.tcl``       insertion delay at the register clock pins (section 5)      report only
==================================  ==========================================================  ==============================

The model and the flat figures come from the same timer in the same
conditions, so they differ only by the Liberty's rounding and the linear
reading of each output table at the pin's own load. A session with the
wrong corner, a lost SPEF or a kept derate moves them by 10 ps or more,
which the 1 ps tolerance catches.

2.3 Seven-metal set-up
----------------------

The block was built, and its abstract is checked, on a seven-metal
technology that ``make platform`` derives from the installed ASAP7
platform.

::

  make platform
  # runs: python3 scripts/platform7.py --kit $FLOW_HOME/platforms/asap7 --out build/platform7

The script removes the layers V7, M8, V8, M9, V9 and Pad as listed below and
links every other file of the kit, the OpenRCX rules included. It keeps a
hash of its inputs in ``build/platform7/inputs.sha256`` and rewrites nothing
while they are unchanged.

==================================  ====================================================
File                                Change
==================================  ====================================================
``lef/asap7_tech_1x_201209.lef``    the six layers and every via and via rule using them
``setRC.tcl``                       lines naming the six layers
``openRoad/make_tracks.tcl``        lines naming the six layers
``config.mk``                       ``MAX_ROUTING_LAYER`` set to M7
``KLayout/asap7.lyt``, ``.lyp``     layer map entries and GDS layers 75, 80, 85, 90, 95
==================================  ====================================================

Every layer that the abstract names exists in the full kit too, so a parent
on the nine-metal stack reads it unchanged.

3 Outline, pins and keep-out
============================

3.1 Outline
-----------

The outline is 357.696 x 223.560 um with its origin at the lower left
corner, and the core is 350.892 x 219.240 um. M1 to M7 and the Vt implant
layers are obstructed over the whole outline, so the parent reaches the
block only at its pins and routes across it on M8 and M9.

3.2 Pins
--------

The 175 signal pins are 0.024 x 0.084 um rectangles on the die edge, as
listed below.

=====  =====  =====  ==========================================================  =========================
Edge   Layer  Count  Ports                                                       Span (um)
=====  =====  =====  ==========================================================  =========================
West   M4     51     ``smp_valid``, ``smp_sof``, ``smp_data``, ``smp_ready``     y 109.356 to 114.156
East   M4     19     ``dec_valid``, ``dec_sof``, ``dec_data``, ``dec_ready``     y 103.116 to 104.844
South  M5     105    register port, clocks, resets, scan and test pins           x 75.852 to 179.244
=====  =====  =====  ==========================================================  =========================

The FFE abuts the west edge and the RS decoder of the lane is reached from
the east edge. On the south edge ``clk_core`` is at x = 161.964 um and
``clk_reg`` at x = 162.252 um.

3.3 Keep-out
------------

The northeast corner from (284.116, 177.552) um to the die corner is kept
for the lane's process and thermal monitor. Inside the block it holds no
cell and no M1 to M4 shape, and only the M5 to M7 grid crosses it. The
abstract obstructs it on M1 to M7 like the rest of the outline, so a monitor
placed there needs the M1 to M4 obstruction cut out of the abstract over the
keep-out, which the views do not do.

4 Power
=======

VDD and VSS enter only at M7 feed points, which the LEF abstract shows as
pins, one 0.544 um square on the M7 strap at each point. Each net is fed at
every crossing of its M7 straps (10 um apart) with every other one of its M6
straps (15 um apart), 525 points a net. The first VDD point lies at the
crossing of the westmost VDD M7 strap with the southmost VDD M6 strap, and
the VSS points sit on the VSS straps between them. ``signoff/feed_points.toml``
lists every point. The parent grid must connect each point from above, for
example with M8 straps 15 um apart per net and V7 cuts on each M7 strap that
they cross.

The static drop limit of 3% per rail (21 mV at 0.7 V) is used inside the
block, so the parent's own drop to the feed points comes on top of it and
must be budgeted by the parent. The block was judged at the workload power
that sign-off measured on the ECO's layout of run 12, 176.2 mW, which
includes 3.0 mW per 256x128 and 0.8 mW per 64x28 on top of the macros'
Liberty power. That is 252 mA at 0.7 V, or about 0.48 mA per feed point.
Sign-off measured 2.032% on VDD and 1.964% on VSS on that layout, with
feed points every 10 x 15 um.

5 Clocks
========

``clk_core`` and ``clk_reg`` need no phase or frequency relation. Both must
run while a reset is asserted and for 8 ``clk_reg`` periods after it, and
both run at 100 MHz in scan shift. At other times either clock may stop.

The figures that the Interface Specification gives in ``clk_reg`` periods and
in ns (sections 4.3, 4.4, 5.2 and 6.3) are counted while both clocks run.
They hold at a 5 ns ``clk_reg`` for ``clk_core`` periods up to 1.03 ns, which
the times of section 6.3 set, and for any delay up to the 943 ps that the
constraints allow on each crossing and from each reset pin to its
synchronizer. Sections 4.3 and 6.3 give each time for synchronizers that
resolve at the first edge that samples a change and for one late resolution
at every synchronizer. The 12 periods of section 5.2 hold in both cases. An
edge count after a reset pin changes starts at the first edge that the change
reaches, so an edge that comes less than that path delay after the pin is not
counted. From ``rst_core_n`` to the register block's synchronizer the path
runs through the core reset synchronizer and two bounded paths, about 1.9 ns.

The bounds are derived below by counting the edges of the handshakes in the
RTL, with Tr the ``clk_reg`` period, Tc the ``clk_core`` period and d the
delay of each crossing and of each reset pin's path. The factor a is 0 for
resolution at the first edge and 1 for one late resolution. K is the number
of ``clk_reg`` periods from a toggle's launch to the first edge that samples
its returned acknowledge, K = ceil((2d + (3 + a) Tc) / Tr). In the range above
it is 1 at the first edge, and late it is 2 once d exceeds 614 ps at 943 ps.

The first beat after a core reset waits for a chain of crossings. When the
last transfer left the configuration toggle at 1, the register block sees
the reset through its synchronizer and clears the toggle, the core follows
the clear without a copy and returns its acknowledge, and the register block
launches the first transfer once it has seen that acknowledge and the core
out of reset, whichever comes later. A transfer still in flight when the
register block sees the reset must end before the clear. The core copies the
bus on the second cycle after its synchronizer sees the toggle, and raises
``smp_ready``. A snapshot crosses with the same handshake, so its age at a
read is one handshake period and the delay of its acknowledge. When both
resets are held for the minimum length and the synchronizers resolve late,
the register block can clear the snapshot toggle after the releases, and the
core answers that clear before the first request. The worst cases are listed
below in ns, with d at 943 ps, except for the snapshot age at the first
edge, which is largest for short crossings.

====================================  ===================================  ==========  ========  ========
Figure                                Bound                                First edge  Late      Late
                                                                           0.943 ns    0.943 ns  1.03 ns
====================================  ===================================  ==========  ========  ========
First beat after ``rst_core_n``       (3 + K + 2a) Tr + (2 + a) Tc + 3d,   24.7        40.7      40.9
(section 6.3)                         or (3 + a) Tr + (7 + 2a) Tc + 3d
                                      when larger
Same, with a transfer in flight       (3 + 2K + 3a) Tr + (2 + a) Tc + 3d   29.7        55.7      55.9
Snapshot age at a read (section 4.3)  (6 + 2a) Tr - (2 + a) Tc - d for     28.1        45.9      45.9
                                      K = 1, (7 + 2a) Tr + d for K = 2
First snapshot after ``rst_reg_n``    (6 + K + 2a) Tr + d                  35.9        50.9      50.9
First snapshot after ``rst_core_n``   (6 + K + 2a) Tr + (2 + a) Tc + 2d    38.8        54.7      55.0
First snapshot after both resets      the row above, or                    38.8        59.1      58.8
                                      (5 + 2K + 3a) Tr - 3Tc + 2d
                                      when larger
Write to a frame start (section 5.2)  (K' + a + 2) Tr + (5 + a) Tc + d     25.7        31.6      32.1
====================================  ===================================  ==========  ========  ========

K' is K with one more Tc in its numerator, because the core acknowledges a
copy one cycle later than a clear, and it is 2 in every column. Above
1.038 ns K becomes 2 at the first edge, and a transfer in flight can then
delay the first beat past the 30 ns of section 6.3.

The insertion delay from the clock pin to the register clock pins is given
below for the rising edge, without derate, as the timing models carry it in
their clock tree arcs. Port registers are the registers behind the
functional ports, which set the port timing of section 6.

======  ============  ==========  ======  ========  =========  ========  ===========
Corner  Clock         Sinks       Count   Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
======  ============  ==========  ======  ========  =========  ========  ===========
SS      ``clk_core``  registers   19,374  347.6     438.0      601.5     253.9
SS      ``clk_core``  port regs   306     405.9     443.8      475.9     70.1
SS      ``clk_reg``   registers   172     64.9      69.5       74.0      9.2
SS      ``clk_reg``   port regs   49      64.9      69.0       73.9      9.1
FF      ``clk_core``  registers   19,374  210.0     268.3      368.3     158.4
FF      ``clk_core``  port regs   306     250.0     275.5      296.9     46.9
FF      ``clk_reg``   registers   172     39.8      43.0       46.3      6.6
FF      ``clk_reg``   port regs   49      39.8      42.4       45.6      5.8
======  ============  ==========  ======  ========  =========  ========  ===========

The parent balances its tree against the mean. The tree stage and the ECO
bring the ``clk_core`` port registers to the mean of all registers: at SS
without derate those of the table lie from 32.1 ps before it to 37.9 ps
after it. Sign-off, which times the tree with the derates of the
constraints, measured the port registers at most 30.0 ps from their mean at
SS, 25.6 ps at TT and 23.9 ps at FF, against its limit of 47.2 ps.

6 Port timing
=============

6.1 Budgets
-----------

The constraints give each port the share of the period that lies outside
the block, counted from the mean clock arrival at the block's registers
(section 5). The budgets are listed below. Outputs are loaded with 10 fF,
the ``dec_`` outputs with 20 fF.

=====================================  ============  ==========  ==========
Ports                                  Clock         Max (ps)    Min (ps)
=====================================  ============  ==========  ==========
``smp_valid``, ``smp_sof``,            ``clk_core``  380         0
``smp_data``, ``smp_ready``
``dec_ready``, ``dec_valid``,          ``clk_core``  470         0
``dec_sof``, ``dec_data``
``reg_*``                              ``clk_reg``   2,250       0
``scan_in``, ``scan_out`` 0 to 6       ``clk_core``  0.3 period  0
``scan_in[7]``, ``scan_out[7]``        ``clk_reg``   0.3 period  0
=====================================  ============  ==========  ==========

The resets count from the clock edge and are bounded to 943 ps into their
synchronizers, with no removal check.

6.2 Slack at the budgets
------------------------

The worst slack of each port is given below, setup at SS and hold at FF,
as sign-off timed the ECO's layout of run 12 with the derates, loads and
budgets of the constraints. Sign-off lists the worst path of each
endpoint, so a dash marks a port whose paths are the worst at no endpoint.

================  ============  ===============  ==============
Ports             Clock         Setup SS (ps)    Hold FF (ps)
================  ============  ===============  ==============
``smp_valid``     ``clk_core``  \-               24.6
``smp_sof``       ``clk_core``  44.5             \-
``smp_data``      ``clk_core``  195.8            32.3
``smp_ready``     ``clk_core``  85.5             117.4
``dec_ready``     ``clk_core``  12.0             51.5
``dec_valid``     ``clk_core``  47.1             74.5
``dec_sof``       ``clk_core``  218.1            92.5
``dec_data``      ``clk_core``  212.4            74.4
``reg_req``       ``clk_reg``   2,589.2          23.5
``reg_we``        ``clk_reg``   \-               28.1
``reg_addr``      ``clk_reg``   2,249.2          \-
``reg_wdata``     ``clk_reg``   \-               15.2
``reg_ack``       ``clk_reg``   2,512.0          58.0
``reg_rdata``     ``clk_reg``   2,575.3          51.6
``scan_in``       ``clk_core``  359.9            11.8
``scan_out``      ``clk_core``  289.7            78.4
``rst_core_n``    own clock     938.3 (bound)    none
``rst_reg_n``     own clock     936.5 (bound)    none
================  ============  ===============  ==============

The setup slack of ``dec_valid`` belongs to the reset release through its
output gate, which is the long path of this port.

6.3 Earliest clock-to-output
----------------------------

A model has one clock-to-output arc per output and edge, and it is the
latest arrival. The parent's hold check uses the same arc, so it sees each
output later than it can come. This follows from ``write_timing_model``,
which takes the largest arrival at each output (``findClkedOutputPaths`` in
``MakeTimingModel.cc`` of OpenSTA) and has no option but the scene, library
name and cell name. A model written with the analysis type single
or bc_wc keeps the latest arc too, and a second clock-to-output group in the
same Liberty is dropped by OpenSTA's reader, which keeps the first group of
a pin pair. A separate FF library with the earliest arcs, read by the parent
with ``read_liberty -min``, did give the earliest arrival in OpenSTA on a
small test, but it is not built.

Hold at the parent on the outputs below must therefore be judged against
the flat figures, which are arrivals at the pin from the clock edge at
``clk_core`` or ``clk_reg``, without derate or port load, as in the models.

===============  =====  ===========  ===========  =========  ===========  ===========  =========
Output           Edge   SS model     SS earliest  SS gap     FF model     FF earliest  FF gap
===============  =====  ===========  ===========  =========  ===========  ===========  =========
``dec_valid``    rise   817.5        583.5        233.9      506.2        352.6        153.6
``dec_valid``    fall   822.5        592.4        230.2      504.9        358.2        146.7
``smp_ready``    rise   873.2        680.7        192.6      489.2        397.8        91.5
``smp_ready``    fall   843.2        680.6        162.6      503.4        399.1        104.3
``reg_ack``      rise   272.3        204.6        67.7       150.2        111.1        39.1
``reg_ack``      fall   272.4        205.9        66.5       150.3        114.4        35.9
===============  =====  ===========  ===========  =========  ===========  ===========  =========

All figures are in ps. The late arc of ``dec_valid`` comes from the core
reset synchronizer through the output gate and its earliest arrival from
the ``dec_valid`` register. The other outputs differ by at most 23.3 ps at
SS and 13.7 ps at FF, which is their spread of clock latency and wire. The full list per output
is in ``build/views/logs/compare_ss.rpt`` and ``compare_ff.rpt``.

7 Ports in operation
====================

A sample beat is taken at a rising edge of ``clk_core`` with ``smp_valid``
and ``smp_ready`` high. A frame is 1,024 beats and its first beat has
``smp_sof`` high. At W = 8 the block takes a frame every 2,048 cycles, one
beat every second cycle, as long as the sink keeps ``dec_ready`` high during
the output burst of 900 beats in about 1,020 cycles. A source at that rate
is not held off in steady state, but it must still wait on ``smp_ready``.

A decision beat leaves at a rising edge of ``clk_core`` with ``dec_valid``
and ``dec_ready`` high. A sink that holds ``dec_ready`` low slows the
pipeline and, after a few frames, the sample input, but loses no beat.

The register port has no synchronizer on ``reg_req``, so the host must be
synchronous to ``clk_reg``. An access takes four ``clk_reg`` periods in the
four-phase handshake of the Interface Specification, section 4.

8 Resets and configuration
==========================

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. The sequence at the ports is summarised
below. The Interface Specification, sections 5 and 6, has the full rules.

=======================================  ==========================================================
Step                                     At the ports
=======================================  ==========================================================
Assert ``rst_core_n`` or ``rst_reg_n``   ``smp_ready`` and ``dec_valid`` fall with ``rst_core_n``,
                                         ``reg_ack`` with ``rst_reg_n``, through one gate each
Hold                                     at least 3 ``clk_reg`` plus 3 ``clk_core`` periods
                                         (17.8 ns), both clocks running
Release ``rst_reg_n``                    a request raised at once is performed at the third
                                         ``clk_reg`` edge, and the register values go to the core
Release ``rst_core_n``                   ``smp_ready`` stays low until the first configuration
                                         transfer after the reset, within 30 ns of the release
                                         once the register block has been out of reset for 8
                                         ``clk_reg`` periods (41 or 56 ns with late
                                         synchronizer resolution, section 5)
Write a configuration register           in effect for frames that start at least 12 ``clk_reg``
                                         periods after its ``reg_ack``
=======================================  ==========================================================

The two resets may come from one system reset, in either order and with any
overlap. After a core reset the sink must wait for ``dec_sof``, because a
frame on the port is cut short by the reset. Reading a configuration
register back does not show that the core has it.

9 Test
======

The layout flow stitches 19,520 scan flops into 8 chains, from
``scan_in[i]`` to ``scan_out[i]``, so that no chain crosses between the
clocks. The chains of run 12 are listed below. ``make scan-shift`` shifts
through every chain of the ECO's layout in a two-state simulation, and
``make scan-shift-icarus`` in a four-state one that sees an X or Z leave a
chain; both passed on run 12.

======================  ============  ======  ================
Chain                   Clock         Length  ``scan_out``
======================  ============  ======  ================
0, 3                    ``clk_core``  2,765   inverted
1, 2, 4, 5, 6           ``clk_core``  2,764   true
7                       ``clk_reg``   170     true
======================  ============  ======  ================

Each stage shifts SI to QN, so the data are inverted once per flop and a
chain of odd length returns ``scan_in`` inverted. ``scan_out`` is tied low
in the RTL and is driven only in the handed-off netlist.

The test pins are held as listed below. ``flow/constraints/shift.sdc``
times the shift mode, which has no model of its own.

===============  =========================  ======================================
Pin              Functional mode            Scan shift
===============  =========================  ======================================
``scan_en``      tied low                   high
``test_mode``    tied low                   high, reset synchronizers bypassed
``clk_core``     1.06 GHz                   100 MHz
``clk_reg``      200 MHz                    100 MHz
Resets           as section 8               held high
``scan_in``      may be tied low            0.3 of the 10 ns period outside
===============  =========================  ======================================

SRAM contents are lost in shift mode.

10 SRAM views
=============

The SRAM macros have typical views only (0.7 V, 25 C), which serve both
corners with 10% added to or taken from their delays. Their clock-to-output
is 218 ps, and their setup and hold times are 50 ps at any slew or load. No
port reaches an SRAM pin through logic, so the timing models do not rest on
these views. The margins inside the block do, as estimated below.

In the kit's own libraries the clock-to-output of ``DFFHQNx1`` at SS is 1.40
to 1.51 times the typical one, and at FF 0.71 to 0.76 times. If the SRAMs
scale alike, their reads at SS are 65 to 89 ps slower than the 240 ps timed,
and at FF 30 to 41 ps faster than the 196 ps timed. The table compares these
estimates with the worst slack of the SRAM paths in flat timing.

=============================  ======  ============  ==============
Paths                          Corner  Slack (ps)    Estimated loss
=============================  ======  ============  ==============
from SRAM outputs, setup       SS      185.0         65 to 89
from SRAM outputs, hold        FF      169.3         30 to 41
to SRAM inputs, setup          SS      63.7          not known
to SRAM inputs, hold           FF      5.1           not known
=============================  ======  ============  ==============

The slacks are sign-off's on the ECO's layout of run 12, over the endpoints
whose worst path starts or ends at an SRAM pin. The reads keep their margin
under this estimate. The setup and hold times at the SRAM inputs have no
corner basis, and any error in them moves the input slack by the same
amount. The hold at the SRAM inputs, with its worst case 5.1 ps, rests on
the 50 ps of the typical view: an SRAM hold time 5.1 ps longer at FF than
the typical one would fail that path.

11 Not checked
==============

- The models hold no earliest clock-to-output arc (section 6.3), no shift
  mode and no typical corner. Their constraints are scalar at zero input
  slew, and the resistance of the parent's wires at the pins is not in them.
- The abstract was read back in OpenROAD only. No parent DRC or LVS was run
  with it, and no parent placement of the monitor in the keep-out was tried.
- The SPEF, SDC and GDS copies are checked for nothing but the stack of the
  GDS (``make check-stack``, which passed on the handed-off GDS of run 12).
- The scan budgets in shift mode were not timed by the view scripts.

12 Release 1.1
==============

12.1 Change at the ports
------------------------

Release 1.1 adds the register SMP_STALLS at 0x001C and changes the ID
value to 0x5445_5132 (Interface Specification, section 4.2). It also mends
two faults of release 1.0, which the parent sees only as behaviour: window
7's first acquisition read at W = 8, and the configuration and snapshot
handshakes under a reset (Turbo Equalizer Specification, section 15).
Nothing changes at the pins. At power-on both resets must be low together
for the minimum length (Interface Specification, section 6.2).

The views are in ``views/release1.1``, built by ``make eco1-views`` from
the layout of the release 1.1 ECO of run 22, which holds the mends of the
register crossings (run record Run 22: Placement and Fan-out of the Mended
ECO). The views in ``views/`` stay those of release 1.0, and sections 2 to
11 describe release 1.0.

The abstract is unchanged. ``scripts/view_changes.py`` compared the two
releases' views and found the same macro size, the same 177 pins with the
same shapes, and the same obstructions, so the block drops into the parent's
floorplan of release 1.0 as it is.

12.2 Timing models
------------------

The table gives the largest change of any table value of each kind of arc
between the release 1.0 and release 1.1 models, from
``scripts/view_changes.py`` on the views of run 22. A positive change is a
later output or a tighter constraint.

==============  ===============  ===========  ===========  =====================
Ports           Arc              SS (ps)      FF (ps)      Pin at SS
==============  ===============  ===========  ===========  =====================
clock inputs    clock insertion  +4.1         +1.9         ``clk_reg``
decision port   clock to output  +17.9        +9.5         ``dec_valid``
sample port     clock to output  -20.4        -1.5         ``smp_ready``
register port   clock to output  -10.3        -5.5         ``reg_rdata[4]``
register port   setup            +74.5        +39.5        ``reg_addr[9]``
register port   hold             +41.3        +19.4        ``reg_addr[2]``
scan ports      clock to output  +17.3        +6.8         ``scan_out[7]``
scan ports      setup            +35.2        +23.6        ``scan_en``
==============  ===============  ===========  ===========  =====================

Every other kind of arc moved by less than 7 ps, and the output slews by
at most 1 ps. The register port's inputs now also feed the new read mux
and the changed configuration and snapshot transfer logic, which gives the
largest changes. The latest register-port setup at SS is 385 ps
(``reg_addr[9]``, 365 ps at ``reg_addr[0]`` in release 1.0) against the
2.75 ns that the 2.25 ns input budget leaves in the 5 ns period. The
``dec_valid`` output leaves up to 18 ps later. Its late arc starts at the
core reset synchronizer's second stage (``u_core_reset.stage2``), and the
ECO changed that path in two places.

The table below gives the latest ``dec_valid`` path at SS in flat timing
(OpenSTA in OpenROAD, one session per layout, with the SS libraries alone,
and the final SDC and extraction of release 1.0's last ECO pass and of the
release 1.1 ECO of run 22).

==========================================  =========  =========  ======
Part of the path                            1.0 (ps)   1.1 (ps)   Change
==========================================  =========  =========  ======
Clock at ``u_core_reset.stage2``            497.7      503.4      +5.6
Register and reset gate (NOR2x1)            80.7       81.6       +0.9
Gate's buffer (AO21x2) and next buffer      78.0       87.9       +9.9
Rest of the path to the port                232.7      233.7      +1.0
Arrival at ``dec_valid``                    889.1      906.5      +17.4
Setup slack against the 470 ps budget       46.6       29.6       -17.0
==========================================  =========  =========  ======

The leaf clock buffer of the synchronizer also clocks the four new
snapshot flops (``u_ctrl.snap_bus[123]`` to ``[126]``), so it drives 17
sinks and 15.5 fF instead of 13 and 12.7 fF. The reset gate's buffer
(AO21x2) now drives four loads and 9.2 fF instead of three and 6.1 fF,
since it also feeds the new counter's clear, which slows it and its slew
slows the next buffer. The parent's budgets for these ports are the
specification's, and the block's sign-off judges them (section 12.4): it
gives the ``dec_valid`` output +30.1 ps at SS.

Pin capacitances are those of release 1.0 within 0.5 fF, except the
``reg_rdata`` outputs: 23 of the 32 gained 0.6 to 1.5 fF at SS (at most
1.96 fF, ``reg_rdata[24]``). Their cause was not traced. ``test_mode``
carries 5.9 fF at SS as in release 1.0.

12.3 Scan chains
----------------

Each of the 101 new flops joins a chain of its own clock next to its
nearest flop, so the chains lengthen as listed below. The scan ports and
the shift procedure are unchanged, but a chain's length decides whether its
``scan_out`` is inverted, and that changes for chains 1, 2 and 7.

======================  ============  ======  ================
Chain                   Clock         Length  ``scan_out``
======================  ============  ======  ================
0, 1, 2, 3              ``clk_core``  2,781   inverted
4, 5, 6                 ``clk_core``  2,764   true
7                       ``clk_reg``   205     inverted
======================  ============  ======  ================

12.4 What was checked
---------------------

Sign-off of the ECO configuration on run 22's layout passed (SIGNOFF PASS,
run record Run 22, section 7): setup +5.67 ps at SS, hold +2.1 ps at FF,
the ``dec_valid`` output +30.1 ps at SS, the ``clk_core`` port registers at
most 30.3 ps from their mean at SS, and a static drop of 2.030% on VDD and
1.962% on VSS. The view checks of run 22's ``make eco1-views`` passed on
the release 1.1 views: the abstract against the layout (ABSTRACT CHECK
PASS) and each model against flat timing (TIMING MODEL PASS, 482 figures
at SS and at FF); the clock insertion was reported, which is no pass or
fail. The tables of sections 5, 6.2, 6.3 and 10 were not
printed again for release 1.1.
