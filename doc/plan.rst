=========================================
Walleye-TEQ Turbo Equalizer Specification
=========================================

1 Design
========

Walleye-TEQ (top module ``walleye_teq``) is the turbo equalizer and soft
product-code decoder engine of an 800G PAM4 module DSP. It takes 6-bit PAM4
soft samples from the FFE, equalizes them with a max-log BCJR detector on a
four-state trellis (PAM4 with one postcursor tap), decodes the result as a
128 x 128 product code of extended Hamming (128,120) rows and columns with a
Chase-II decoder, and sends the hard decisions of the 14,400 information bits
to the outer RS decoder. Every frame gets two outer iterations.

The block is one hardened level, closed flat in ASAP7 on a seven-metal stack
(M1 to M7). Its main figures are listed below.

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Core clock ``clk_core``        1.06 GHz (943 ps) at SS, 0.63 V, 100 C
Register clock ``clk_reg``     200 MHz, asynchronous to ``clk_core``
Throughput target              one 16,384-bit frame per 16,384/W cycles
                               (2,048 cycles, 8.5 Gb/s at W = 8)
Throughput measured            2,048 cycles per frame (workload run, W = 8)
Detector windows ``WINDOWS``   8 (elaborates at 6 and 7, functional at 8)
Standard cells                 159,345 (synthesized, W = 8), 19,626 flops
SRAM macros                    14 x ``fakeram_256x128``, W x ``fakeram7_64x28``
Outline                        die 357.696 x 223.560 um, core 350.892 x 219.240 um
Metal stack                    M1 to M7, supplies fed at M7
=============================  ===============================================

The data flow is a fixed loop per frame. The samples of a frame are written
to one of three sample slots. A detector pass without a-priori information
(D1) writes channel LLRs to one of two extrinsic slots. The row
half-iteration (R) decodes the 128 rows and writes scaled extrinsic LLRs over
them. A second detector pass (D2) uses them as a-priori LLRs and writes
posterior LLRs in place. The column half-iteration (C) decodes columns 0 to
119 and sends the decisions to the output port, one 4 x 4 tile per beat.

2 Frame format
==============

2.1 Product code
----------------

A frame holds the bits ``c[r][k]`` of a 128 x 128 array, row ``r`` and column
``k`` from 0 to 127. Information bits are in rows 0 to 119 and columns 0 to
119. Every row and every column is an extended Hamming (128,120) codeword as
defined in section 4.1.

2.2 Tiles
---------

The array is cut into 32 x 32 tiles of 4 x 4 bits. Tile ``(a, b)`` holds rows
``4a`` to ``4a+3`` and columns ``4b`` to ``4b+3``, and its bit ``4r + c`` is
``c[4a+r][4b+c]``. Tiles are numbered ``n = 32a + b`` (row-major), which is
also their order on the line. A row stripe ``a`` is the 32 tiles with that
``a``, and a column stripe ``b`` is the 32 tiles with that ``b``.

2.3 Symbols
-----------

Every tile is sent as 8 PAM4 symbols, so a frame is 8,192 symbols. Symbol
``k = 8n + s`` is symbol ``s`` (0 to 7) of tile ``n``. With ``r = s mod 4``
and ``q = floor(s/4)``, symbol ``s`` carries tile bit ``4r + 2q`` as its first
bit and tile bit ``4r + 2q + 1`` as its second bit. Any four consecutive
symbols therefore fall on four different rows, so an error event of up to
four symbols is spread over four row codewords.

The symbol level is the Gray code of its two bits, as shown below. The level
index ``li`` is used for the trellis states in section 3.

==================  =========  ===========
(first, second)     Level      Level index
==================  =========  ===========
(0, 0)              -3         0
(0, 1)              -1         1
(1, 1)              +1         2
(1, 0)              +3         3
==================  =========  ===========

2.4 Samples
-----------

Sample ``k`` is the 6-bit two's complement soft value of symbol ``k``. The
model channel used by the testbench is
``y(k) = LEVEL * (x(k) + (H1/16) * x(k-1)) + noise`` with ``x(-1) = 0``,
rounded half up and clipped to -32 to 31. Input beat ``m`` (0 to 1,023)
carries samples ``8m`` to ``8m+7``. The port protocol is specified in the
Interface Specification.

2.5 Output order
----------------

Decisions leave as the 30 x 30 information tiles, column stripe by column
stripe. For ``b`` = 0 to 29, and within it ``a`` = 0 to 29, beat ``30b + a``
carries tile ``(a, b)`` with bit ``4r + c`` equal to the decision of row
``4a+r``, column ``4b+c``. A frame is 900 beats. This order follows C, which
decides one column stripe at a time, so no reorder store is needed.

3 Detector
==========

The detector is a max-log BCJR over a four-state trellis. The rules below
are bit exact, and the reference model implements them.

3.1 Expected samples
--------------------

A frame uses its own copy of ``LEVEL`` (4-bit unsigned) and ``H1`` (5-bit
two's complement in units of 1/16). With the levels
``Lv = (-3, -1, +1, +3)`` the expected sample for current level index ``i``
and previous level index ``j`` is::

    e(i, j) = LEVEL * Lv[i] + ((LEVEL * Lv[j] * H1) >>> 4)

where ``>>>`` is an arithmetic shift (floor division by 16). The 16 values
lie in -90 to +90 and are computed once per pass.

3.2 Branch metrics
------------------

The channel metric of sample ``y(k)`` is
``ch(k, i, j) = min(|y(k) - e(i, j)|, 15)``. The a-priori cost of a bit with
a-priori LLR ``L`` (5-bit, -15 to 15, positive favours 0) is::

    cost(1, L) = max(L, 0) >> 1
    cost(0, L) = max(-L, 0) >> 1

For level index ``i`` with Gray bits ``(f, s)``,
``ap(k, i) = cost(f, Lf(k)) + cost(s, Ls(k))``, where ``Lf(k)`` and
``Ls(k)`` are the a-priori LLRs of the first and second bit of symbol ``k``.
The branch metric from state ``j`` to state ``i`` is
``g(k, j, i) = ch(k, i, j) + ap(k, i)``, in 0 to 29. Where a-priori
information is not used, ``ap = 0``.

3.3 Recursions
--------------

The state at time ``k`` is the level index of ``x(k-1)``. State metrics are
7-bit unsigned values taken modulo 128, and smaller is better. Metric ``a``
is less than ``b`` when ``((a - b) mod 128) >= 64``. The two-way minimum is
``min2(a, b) = (a less than b) ? a : b`` and the four-way minimum is
``min2(min2(v0, v1), min2(v2, v3))``. The recursions are::

    A(k+1)(i) = min4 over j = 0..3 of (A(k)(j) + g(k, j, i)) mod 128
    B(k)(j)   = min4 over i = 0..3 of (g(k, j, i) + B(k+1)(i)) mod 128

Equal metrics means all four states at 0. After one step the four state
metrics differ by at most 29, so the candidates of one compare differ by at
most 58 and the modulo compare is always exact.

3.4 LLRs
--------

For symbol ``k`` the normalized metrics are
``sa(j) = signed7(A(k)(j) - A(k)(0))`` and
``sb(i) = signed7(B(k+1)(i) - B(k+1)(0))``, where ``signed7`` reads a value
modulo 128 as -64 to 63. Each branch gets the exact integer sum
``lam(j, i) = sa(j) + g(k, j, i) + sb(i)``. The LLR of a bit is the minimum
of ``lam`` over the branches whose level ``i`` has that bit at 1, minus the
minimum over the branches with the bit at 0. The first bit is 1 for level
indices 2 and 3, and the second bit is 1 for level indices 1 and 2. The
output is ``clamp(LLR, -15, 15)``, and it is written to tile bit ``4r + 2q``
(first bit) and ``4r + 2q + 1`` (second bit) of tile ``floor(k/8)``.

3.5 Passes
----------

D1 uses no a-priori information anywhere, and its output is the channel
extrinsic. D2 takes as a-priori LLRs the values that R left in the extrinsic
slot, uses them in the forward recursion, the backward recursion and the
LLR (``lam`` uses the same ``g``), and writes the posterior over them in
place. The forward and backward acquisitions never use a-priori information,
in D1 or D2.

3.6 Segmentation and acquisition
--------------------------------

The frame is 256 sub-windows of 32 symbols. Window ``w`` (0 to W-1) gets
``floor(256/W)`` sub-windows, plus one for the first ``256 mod W`` windows,
in order. At W = 8 window ``w`` holds symbols ``1024w`` to ``1024w+1023``,
which are tile rows ``4w`` to ``4w+3``. Each window computes LLRs for every
symbol of its segment as follows.

- Forward. Window 0 starts at symbol 0 from equal metrics. Any other window
  first runs a forward acquisition over the 32 symbols before its segment,
  from equal metrics and with channel metrics only, and its result is the
  starting ``A`` of the segment. The forward recursion then runs through the
  whole segment without a break at sub-window edges.
- Backward. For a sub-window of symbols ``u`` to ``u+31``, ``B(u+32)`` is the
  result of a backward acquisition over symbols ``u+63`` down to ``u+32``,
  from equal metrics at ``u+64`` and with channel metrics only. The
  acquisition of the last sub-window of a segment reads the first sub-window
  of the next segment. The last sub-window of the frame (symbols 8,160 to
  8,191) starts from ``B(8192)`` equal and has no acquisition.

A frame is therefore a closed trellis, and no pass reads another frame's
samples.

4 Product decoder
=================

4.1 Syndrome map and codewords
------------------------------

Position ``p`` (0 to 127) is the column index in a row codeword and the row
index in a column codeword. The syndrome map is:

- ``syn(p)`` for ``p`` < 120 is the ``p``-th value, counted from 0, of the
  increasing list of the values 1 to 127 that are not powers of 2
  (``syn(0) = 3``, ``syn(1) = 5``, ``syn(2) = 6``, ``syn(3) = 7``,
  ``syn(4) = 9``, up to ``syn(119) = 127``),
- ``syn(120 + k) = 2^k`` for ``k`` = 0 to 6,
- ``syn(127) = 0``.

A word is a codeword when the XOR of ``syn(p)`` over its ones is 0 and its
weight is even. The model encodes rows 0 to 119 first and then every column
0 to 127 with the same rule. Parity bit ``k`` (position ``120+k``, ``k`` < 7)
is the XOR of the information bits ``p`` whose ``syn(p)`` has bit ``k`` set,
and position 127 makes the weight even.

4.2 Decoding a codeword
-----------------------

The decoder takes 128 input LLRs ``r[p]`` (5-bit, -15 to 15, positive favours
0) and works as follows.

1. Hard decisions ``hd[p] = (r[p] < 0)`` and magnitudes ``mag[p] = |r[p]|``.
   ``S`` is the XOR of ``syn(p)`` over the positions with ``hd[p] = 1``, and
   ``P`` is the XOR of all ``hd[p]``.
2. The least reliable positions (LRPs) are the four positions with the
   smallest magnitude, ties going to the lower position. They are ordered as
   ``q0`` to ``q3`` by magnitude and then by position, with magnitudes
   ``m0 <= m1 <= m2 <= m3``.
3. Test pattern ``t`` (0 to 15) flips ``q_m`` for every bit ``m`` set in
   ``t``. ``F_t`` is the set of flipped positions and ``sumF`` the sum of
   their magnitudes. ``S_t`` is ``S`` XOR the ``syn(q_m)`` of the flipped
   positions, and ``P_t = P XOR (popcount(t) & 1)``.
4. A pattern with ``P_t = 0`` and ``S_t = 0`` is valid with metric
   ``M_t = sumF`` and change set ``D_t = F_t``.
5. A pattern with ``P_t = 1`` is valid and corrects position ``e`` with
   ``syn(e) = S_t`` (``e = 127`` when ``S_t = 0``). When ``e = q_m``,
   ``M_t = sumF - m_m`` if bit ``m`` of ``t`` is set and ``sumF + m_m`` if it
   is not. When ``e`` is not an LRP, ``M_t = sumF + m3``, because a
   correction outside the four tracked positions is charged the largest
   tracked magnitude. ``D_t`` is ``F_t`` with the membership of ``e``
   inverted.
6. A pattern with ``P_t = 0`` and ``S_t != 0`` is invalid.
7. The decision ``tD`` is the valid pattern with the smallest ``M_t``, ties
   going to the lower ``t``. At least 8 patterns are valid, because every
   pattern with ``P_t = 1`` is. The decided word is
   ``d[p] = hd[p] XOR (p in D_tD)``.
8. The competitor metric of LRP ``m`` is ``C_m``, the smallest ``M_t`` over
   the valid patterns with ``(q_m in D_t) != (q_m in D_tD)``. It is absent
   when no such pattern exists.

Magnitudes are 4 bits and ``M_t`` is at most 4 x 15 + 15 = 75 (7 bits).

4.3 Row half-iteration R
------------------------

R decodes all 128 rows (row stripes 0 to 31) from the D1 output. With
``sgn(d) = +1`` for ``d = 0`` and -1 for ``d = 1``, the value of position
``p`` is::

    w = sgn(d[p]) * (C_m - M_tD) - r[p]     when p = q_m and C_m is present
    w = sgn(d[p]) * BETA                    otherwise

and ``clamp((w * (ALPHA + 1)) >>> 2, -15, 15)`` is written back over the
input, in place. ``ALPHA`` (2 bits) and ``BETA`` (4 bits) come from the
frame's own configuration.

4.4 Column half-iteration C
---------------------------

C decodes columns 0 to 119 (column stripes 0 to 29) from the D2 output and
sends ``d[p]`` for rows 0 to 119 (tiles ``a`` = 0 to 29) to the output port in
the order of section 2.5. Nothing is written back.

5 Units and pipeline
====================

5.1 Units
---------

The units are listed below in data-flow order. SRAMs, clock gates and
synchronizers sit behind the wrappers ``teq_sram_256x128``,
``teq_sram_64x28``, ``teq_clock_gate``, ``teq_sync`` and
``teq_reset_sync``.

=====================  ===================  ================================================
Unit                   Instance             Function
=====================  ===================  ================================================
Sample buffer          ``u_sbuf``           2 beats to a 16-sample word, 4-entry write
                                            queue, 3 frame slots, read ports for the windows
Detector               ``u_det``,           max-log BCJR over one segment per window, pass
                       ``u_win[w]``         contexts, stripe release hold
Crossbars              ``u_xbar_req``,      fixed window-to-slot wiring and a common
                       ``u_xbar_rsp``       three-level rotator, one register stage each
Extrinsic buffer       ``u_xbuf``           8 banks, phase owner muxes
Product decoder        ``u_pdec``           Chase-II, 2 lanes, stripe release count
Frame control          ``u_ctrl``           pass choice, slots, per-frame configuration,
                                            phase counter
Register block         ``u_regs``           register port, crossings
Output packer          ``u_pack``           24-tile store, decision port, frame-out pulse
=====================  ===================  ================================================

The crossbars rely on the lockstep of the windows at W = 8 (section 6.2).
There, window ``w`` always addresses bank ``(o(w) + k) mod 8`` with a fixed
offset ``o(w)`` and a rotation ``k`` common to all windows. Slot ``i`` of
the request crossbar is therefore wired to window ``2 (i mod 4) + floor(i/4)``
and the eight slots are rotated by the bank field of window 0. The response
crossbar applies the inverse rotation. This replaced a full select per bank
and took the two crossbars from 20,968 to 13,271 cells in the flow recipe.

5.2 Cell count
--------------

The first plan budgeted about 51,000 cells. The synthesized netlist of the
flow at W = 8 has about 159,000 cells, of which about 7,000 are buffers and
19,529 are flops, so about 152,000 are logic cells. The corrected planned
size is therefore about 150,000 logic cells at W = 8, and the sign-off
ceiling is twice that, 300,000. The standard-cell area is about 19,600 um2.
The table below sets the first plan's budget of each unit beside its count
in a hierarchical synthesis with the same libraries and ABC script. That run
keeps the unit boundaries and counts each macro as a cell of its unit, so
its sum is higher than the flat netlist.

=====================  ==========  ==========  ========
Unit                   Plan        Measured    Flops
=====================  ==========  ==========  ========
``u_sbuf``             3,000       3,103       511
``u_det``              8 x 3,800   124,033     11,569
``u_xbar_req``         5,500       6,966       720
``u_xbar_rsp``                     6,295       662
``u_xbuf``             1,500       2,342       1
``u_pdec``             7,000       36,511      5,268
``u_ctrl``             1,500       1,544       333
``u_regs``             1,500       1,125       170
``u_pack``             500         1,390       468
Total                  50,900      183,309     19,702
=====================  ==========  ==========  ========

The budgets were about a third of what the specified algorithm needs once it
is mapped for delay in ASAP7 at 943 ps. The flops are ``DFFHQNx1``, whose
output is inverted, so about 0.8 inverter comes with every flop, and the
adders are mapped from gates because the flow uses no adder map. One window
engine is about 15,500 cells. Its five add-compare-select units take about
1,240 cells each and its four branch-metric units about 1,200 each. None of
this can be cut without cutting function.

``WINDOWS`` stays at 8. The throughput goal of one frame every 16,384/W
cycles is 2,048 cycles only at W = 8, and the bank function is
conflict-free only at W = 8 (section 6.2). The corrected size follows from
the measured units: eight window engines of about 15,500 cells, the two
Chase-II lanes and the crossbars come to about 150,000 logic cells, three
times the first estimate (row DR-16 of the Design Review).

Hold buffers at the SRAM inputs are added in the layout (section 12.5) and
are not in these counts.

5.3 Window engine
-----------------

A window engine runs one trellis step per cycle. It holds four recursion
units (forward acquisition, forward, backward acquisition, backward) and an
LLR unit. Each recursion closes in one cycle as a 7-bit modulo add followed
by the four-way compare and select of section 3.3, built as one adder level,
two compare levels and one mux. This loop is the critical path of the design
and cannot be pipelined.

The forward metrics go to a single-port ``teq_sram_64x28`` per window, four
7-bit metrics per word (state 0 in bits 6:0 to state 3 in bits 27:21). A
step needs one write and one read, so only even steps are stored, writes
fall on even cycles and reads on odd cycles. The backward unit recomputes
each odd step from its stored predecessor with one feed-forward
add-compare-select stage. Two sub-windows are held, which uses 32 of the 64
words.

5.4 A-priori read path
----------------------

In D2 a window reads an a-priori tile through the crossbars, and this path
reaches the branch metric in the fifth cycle, as the table below shows. The
table phase of section 7 is defined at the SRAM pins, so a window presents
its request one cycle before its phase.

=======  ==========================================================
Cycle    Stage
=======  ==========================================================
t        window presents its registered request (bank, address)
t+1      ``u_xbar_req`` register drives the bank pins (table phase)
t+2      SRAM read data, ``u_xbar_rsp`` selects and registers it
t+3      data on the window's response input, registered at the end
t+4      branch metric
=======  ==========================================================

Each crossbar hop is one cycle across the macro field. The SRAM read stage is
budgeted at 240 ps clock-to-output (an estimate, section 13).

5.5 Decoder lanes
-----------------

The product decoder has two identical lanes. A lane decides one stripe (four
codewords, 32 tiles) in 32 cycles at one group of eight tiles per round of
8 cycles. The test patterns of a stripe are evaluated while the next stripe
is read, and the output stage reads the stripe again two stripes after its
decide reads, so the decoder keeps only the decision results and no codeword
buffer. Lane
0 serves C and sends its decisions to the packer. Lane 1 serves R and writes
its results back. R takes the row stripes in the order ``a = 4w + j`` with
``j`` = 0 to 3 outer and ``w`` = 0 to 7 inner, which follows the progress of
D1, and it decides row stripe ``a`` only after D1 has completed tile-row
group ``j = a mod 4`` (tile rows ``4w + j`` of every window). C takes the
column stripes 0 to 29 in order.

This lane use departs from the architecture plan, in which C used both lanes
for deciding and R one lane. With the group-of-eight bank access of section
7 each lane has table phases of its own, so C and R of different frames run
at the same time and R can follow D1 without waiting for C.

5.6 Output packer
-----------------

The packer holds up to 24 tiles and tells the decoder when it has room for
16, because the decoder checks once per group of eight and up to eight tiles
of the group before may still be on their way. A C round whose output read
cannot go is held and tried again, so back-pressure on ``dec_ready`` stalls C
and never drops a tile. The pulse that counts a frame out is registered,
which keeps the FRAMES_OUT counter off the ``dec_ready`` input path, so the
count moves one cycle after the handshake of the frame's last beat.

6 Memories and bank function
============================

The macros are listed below. All are single-port ASAP7 fakerams with
typical-only timing views, so every figure on their paths is an estimate.

=================  =====================  =====  ======================================
Use                Macro                  Count  Word
=================  =====================  =====  ======================================
Sample buffer      ``fakeram_256x128``    6      16 consecutive samples in bits 95:0
Extrinsic buffer   ``fakeram_256x128``    8      one tile, 16 LLRs in bits 79:0
Forward metrics    ``fakeram7_64x28``     W      four 7-bit metrics of one even step
=================  =====================  =====  ======================================

6.1 Sample buffer
-----------------

Sample ``i`` of a word is in bits ``6i+5:6i``. Frame slot ``s`` (0 to 2) is
banks ``2s`` and ``2s+1``. Word ``i`` of a frame (0 to 511, samples ``16i``
to ``16i+15``) is in bank ``2s + (i mod 2)`` at address ``i >> 1``. Frame
``n`` uses slot ``n mod 3``.

Input words wait in a write queue of four entries and never delay a
detector read. A word is written once its bank is free of detector reads,
and the queue writes in any order, at most one word per bank of the slot per
cycle. This is needed because half-rate input overlaps the last reads of a
released slot (section 8.3), which leave each bank free for only a few
cycles of every 32. A frame reports its samples complete (``in_done``) when
the queue has drained.

6.2 Extrinsic buffer
--------------------

The LLR of tile bit ``t`` is in bits ``5t+4:5t`` of the word, and bits
127:80 are written as zero. Tile ``(a, b)`` of slot ``f`` (0 or 1) is in bank
``(a + b + (a >> 3)) mod 8`` at address ``128f + 4a + (b >> 3)``. Frame ``n``
uses slot ``n mod 2``.

The bank function keeps every access of the bank table free of conflicts by
construction:

- A row-stripe group (tiles ``b = 8g`` to ``8g+7`` of row stripe ``a``) lies
  in banks ``(a + (a >> 3) + b) mod 8``, eight different banks, all at
  address ``128f + 4a + g``.
- A column-stripe group (tiles ``a = 8g`` to ``8g+7`` of column stripe
  ``b``) lies in banks ``(a + g + b) mod 8``, eight different banks, tile
  ``a`` at address ``128f + 4a + (b >> 3)``.
- At W = 8 the windows run in lockstep, window ``w`` on tile
  ``(4w + j, b)``, which is in bank ``(4w + (w >> 1) + j + b) mod 8``. For
  ``w`` = 0 to 7 the term ``4w + (w >> 1)`` is 0, 4, 1, 5, 2, 6, 3, 7 modulo
  8, so the eight windows hit eight different banks.

At W = 6 or 7 the lockstep property does not hold. The crossbars are built
on it (section 5.1), so at those sizes requests go to wrong banks, and the
sizes elaborate for synthesis only. They would need their own bank function,
table and crossbars before they could run.

6.3 Forward metrics
-------------------

Each window owns one ``teq_sram_64x28`` as described in section 5.3.

7 Bank slot table and access budget
===================================

7.1 Slot table
--------------

A free-running counter ``cycle[4:0]`` in ``u_ctrl`` starts at reset and is
distributed as ``tphase = cycle[2:0]`` and ``sphase = cycle`` (the
32-cycle sub-window phase). Each extrinsic bank cycle belongs to one owner
according to ``tphase`` at the SRAM pins, and every access in a phase uses
all 8 banks at once, as the table shows.

======  ==========  =====================================
tphase  Owner       Access
======  ==========  =====================================
0       detector    forward a-priori read (D2 only)
1       lane 0      C decide read
2       lane 1      R decide read
3       detector    backward a-priori read (D2 only)
4       lane 0      C output read
5       lane 1      R write-back
6       detector    LLR write (D1 and D2)
7       lane 1      R output read
======  ==========  =====================================

A decoder access reads or writes one group of eight tiles of a stripe in
eight banks in one cycle (section 6.2). The architecture plan had the
decoder read one or two tiles per cycle with one tile of prefetch. The group
access replaces it because it is conflict-free by construction and needs no
prefetch state. The ``u_xbuf`` mux gives the bank to the crossbar in phases
0, 3 and 6 and to the decoder otherwise. Immediate assertions in the RTL
check in every simulation that each window requests the bank its crossbar
slot is rotated to, which rules out two requests on one bank, and that no
bank gets a request from the side that does not own the phase. The
testbench cannot see inside the design, so these checks sit in
``teq_xbar_req``, ``teq_xbuf``, ``teq_sbuf`` and ``teq_pack``.

7.2 Access budget
-----------------

A bank cycle is one bank for one cycle, which is one tile access. The
capacity and demand of each owner per 8-cycle table period are given below.
Every owner uses only its own phases, so none waits on another.

==================  ========  ==========  =======================
Owner               Phases    Capacity    Demand while active
==================  ========  ==========  =======================
Detector            0, 3, 6   24          24 in D2, 8 in D1
Lane 0 (C)          1, 4      16          16
Lane 1 (R)          2, 5, 7   24          24
All                 0 to 7    64          64
==================  ========  ==========  =======================

The demand per pass or half-iteration follows from one tile per window per
stream every 8 cycles (detector) and one group per phase (decoder).

==========  ============================  ==============  ==================
Work        Tile accesses                 Group accesses  Cycles
==========  ============================  ==============  ==================
D1          1,024 writes                                  1,024
D2          2,048 reads, 1,024 writes                     1,024
R           2,048 reads, 1,024 writes     384             1,096 (137 rounds)
C           1,920 reads (900 tiles out)   240             1,019 (128 rounds)
==========  ============================  ==============  ==================

Per frame (2,048 cycles) the 8 banks give 16,384 bank cycles. The detector
owns 6,144 and uses 4,096 (67%), lane 0 owns 4,096 and uses 1,920 (47%), and
lane 1 owns 6,144 and uses 3,072 (50%). These averages leave room, but an
owner never runs faster than its own phases allow, and the pass and round
counts above already include that.

The sample banks of one slot give 2 words per cycle. A window reads 3 words
per 16 cycles (forward, backward acquisition and backward), so 8 windows
need 24 of the 32 words that a slot gives in 16 cycles. Per pass this is
about 1,550 reads (64 words per stream per window plus 2 words of forward
acquisition for windows 1 to 7) against 2,048, and per frame about 3,100
against 4,096. Input writes (512 words per frame) go to another slot, apart
from the overlap with the last reads of a released slot (section 8.3).

The input port needs 1,024 of 2,048 cycles per frame. The output port needs
900 beats per frame, which C delivers at 30 beats per 32 cycles during its
run of about 1,019 cycles.

8 Frame schedule
================

8.1 Passes
----------

A pass is one segment per window, 1,024 cycles of forward recursion at
W = 8. Pass time ``tau`` counts from the cycle in which the detector takes
the pass, which is always a cycle with ``sphase = 0`` outside a hold
(section 8.2). The events of a pass are listed below.

=========  =================================================================
tau        Event
=========  =================================================================
0          pass taken, expected samples computed in the next 3 cycles
0 to 43    forward acquisition (windows 1 to 7)
43         forward recursion starts
78         backward recursion starts, 35 cycles behind the forward
94         first LLR write at the banks (column stripe 3)
343        tile-row group 0 of every window written (``rows_done`` = 1),
           then one group every 256 cycles
972        sample slot released after a D2 (``fwd_done``, W = 8)
1,024      earliest start of the next pass on another sample slot
1,068      forward recursion ended, sample slot released at W = 6 and 7
1,111      last LLR write at the banks (``pass_done``)
=========  =================================================================

Each sample read of a pass is looked up three cycles before its word is on
the read bus. At W = 8 window 7's first acquisition word arrives at
``tau`` = 3, so its lookup falls in the cycle that takes the pass, before the
pass's context is valid, and is made from the pass inputs instead.

Two passes on different sample slots overlap for 87 cycles. A pass on the
same sample slot as the one before waits until that one is done, because
their sample reads would meet on the same banks.

At every pass opportunity ``u_ctrl`` chooses, in this order:

1. D2 of the oldest frame whose R is done,
2. D1 of the next frame whose samples are complete, once C of the frame two
   earlier, which holds the same extrinsic slot, has started and released at
   least four column stripes,
3. nothing.

R of a frame is started when its D1 starts, and it decides row stripe ``a``
only once D1 has written tile-row group ``a mod 4``. C of a frame starts
when its D2 is done. The sample slot of frame ``n`` is released during
D2(n) (section 8.3). Its extrinsic slot passes to frame ``n+2`` when C(n)
starts and is then released column stripe by column stripe (section 8.2).

In steady state frames run in pairs, and the detector passes are D1(A),
D1(B), D2(A), D2(B), D1(C) and so on. When frame ``n+1`` is not complete at
the end of D1(n), D2(n) runs as soon as R(n) is done and pairing restarts
with frame ``n+1``, so a lone or last frame always leaves.

8.2 Stripe release and detector hold
------------------------------------

C cannot start before its D2 is done, and the work from the start of D2(n)
to the end of C(n) takes 2,133 cycles, while D1(n+2) into the same extrinsic slot is
due 2,048 cycles after D2(n) starts. The slot is therefore released to
D1(n+2) piecewise while C(n) still reads it, and D1 is held when it would
overtake C.

The C lane of ``u_pdec`` counts its progress in ``c_released``. The count is
cleared when C is taken and set to ``b + 1`` when the group-3 output read of
column stripe ``b`` is registered for the pins, which is the last read of
that stripe. ``u_ctrl`` registers it as ``release_stripes`` with
``release_xslot``, and the value 32 means that no C is running and the whole
slot is free. Stripes 30 and 31 need no release, because C never reads them.

In pass slot ``s`` (``tau`` from ``32s`` to ``32s + 31``) the LLR writes that
reach the banks are quads 2 to 0 of sub-window ``s - 3`` and quad 3 of
sub-window ``s - 2``, where quad ``q`` of sub-window ``t`` is column stripe
``4 (t mod 8) + q``. At ``sphase`` 30 each D1 context computes the release
count that the coming slot needs, which is one past the highest stripe below
30 that it writes. At ``sphase`` 31 ``hold`` is registered when a D1 on
``release_xslot`` needs more stripes than are released. A hold lasts whole
32-cycle slots from ``sphase`` 0 and is judged again at every ``sphase`` 31
on the same bounds, since they are frozen with the detector.

The start rule of section 8.1 covers the only write of the first 96 cycles
(stripe 3 at ``tau`` 94). A D1 therefore never holds while the tail of the
pass before it still runs, up to ``tau`` 87.

During a hold the parts listed below skip clock edges, where ``H`` is the
first held edge and ``k`` the number of held slots.

================  ===================================================  ==================
Domain            Parts                                                Edges skipped
================  ===================================================  ==================
Request side      detector control (clock gate), ``u_xbar_req``        ``H`` to
                                                                       ``H + 32k - 1``
Response side     window engines with their forward-metric SRAMs,      ``H + 1`` to
                  ``u_xbar_rsp``                                       ``H + 32k``
Running           sample and extrinsic SRAMs, ``u_sbuf``, ``u_xbuf``,  none
                  decoder, control, packer
================  ===================================================  ==================

The response side stops one edge later because the reads in flight land one
cycle after their request. The bank pins are blocked in between, and the
request held at the pins is issued again when the detector resumes. That
repeated access is at ``tphase`` 0 and returns the same data, and no
detector write is repeated with different data. ``fwd_done`` and
``pass_done`` are masked during a hold and shown once when the detector
resumes, and ``pass_take`` is gated. C depends only on the packer and
``dec_ready``, so a hold always ends.

At W = 6 and 7 there is no hold, and a D1 waits until C has released every
stripe of its slot.

8.3 Sample slot release
-----------------------

At W = 8 a D2 releases its sample slot at ``tau`` 972, 96 cycles before its
forward recursion ends. A pass reads word ``i`` of its slot no later than
``tau = 960 + 2i``, and the latest is word 62 at ``tau`` 1,084 in the
backward tail. The input needs two beats per word and three cycles from the
release to its first write, so even at one beat per cycle it cannot write
word ``i`` before ``tau = 975 + 2i``. Every word is written at least 15
cycles after its last read. At W = 6 and 7 the slot is released at
``tau`` 1,068.

The early release serves a source at exactly one beat every second cycle.
Frame D uses the sample slot of frame A, which D2(A) releases at
``T + 3,020`` in the timeline of section 8.4. Frame D then needs 2,047 cycles
of input and is complete at about ``T + 5,070``, about 50 cycles before
D1(D) is due at ``T + 5,120``. With the release at the end of the forward
recursion it was about 45 cycles late.

8.4 Pair timeline
-----------------

A lane works in rounds of 8 cycles. R takes 137 rounds (129 of decide reads
and 8 more of output), 1,096 cycles when D1 is ahead of it. C takes 128
rounds (120 of decide reads and 8 more of output) and ends 1,019 cycles after
it starts. The timeline of one pair in steady state is given below, with
``T`` the start of D1(A) and times in cycles. The times follow from the pass
events of section 8.1 and the lane rounds. The workload run, with frames
back to back and ``dec_ready`` high, measures 2,048 cycles per frame, which
puts D1(C) at ``T + 4,096``.

=======  ======  ===========  ===========  ======================================
Work     Unit    Start        End          Deadline
=======  ======  ===========  ===========  ======================================
D1(A)    det     T            T+1,111
D1(B)    det     T+1,024      T+2,135
D2(A)    det     T+2,048      T+3,159
D2(B)    det     T+3,072      T+4,183
R(A)     lane 1  T+8          T+1,438      D2(A) at T+2,048
R(B)     lane 1  T+1,440      T+2,542      D2(B) at T+3,072
C(A)     lane 0  T+3,162      T+4,181      stripe release to D1(C)
C(B)     lane 0  T+4,194      T+5,213      stripe release to D1(D)
D1(C)    det     T+4,096                   next pair, due at T+4,096
=======  ======  ===========  ===========  ======================================

R(A) waits for group 0 until ``T + 343`` and then follows D1 at D1's own
rate, so it ends one group time and its output rounds after D1, with about
600 cycles of margin against D2. R(B) starts when lane 1 is free and stays
behind D1(B) from then on.

C(A) has released four stripes long before ``T + 4,096`` and ends 85 cycles
into D1(C), before D1(C) writes any stripe beyond stripe 3. With
``dec_ready`` high during the output burst the hold is therefore not needed,
and the input slots of section 8.3 keep a source at one beat every second
cycle running. The half_rate run measures 2,048.0 cycles per frame with
``smp_ready`` never low for an offered beat in steady state.

8.5 Back-pressure
-----------------

With ``dec_ready`` low the packer fills and C holds its rounds, so it
releases its stripes late. D1 of the frame two later is then held in whole
slots, the sample slots fill, and ``smp_ready`` falls. Back-pressure slows
the pipeline and never corrupts it. In the backpressure runs the detector
is held 80 to 96 times, the longest hold lasts 4,224 to 5,920 cycles, and
every beat is bit-exact. Full rate needs ``dec_ready`` high during the
output burst.

9 Clocks, resets and configuration
==================================

9.1 Clocks
----------

The clocks are listed below by mode. The uncertainty is 28 ps for setup and 8
ps for hold in every mode.

=============  ===========  =============  ===============================
Clock          func (ns)    shift (ns)     Clocks
=============  ===========  =============  ===============================
``clk_core``   0.943        10.0           every unit except ``u_regs``
``clk_reg``    5.0          10.0           ``u_regs``
=============  ===========  =============  ===============================

The SRAM clock pins hang on the same tree as the registers that drive them.
Clock gates (ICG with its test enable on ``scan_en``) sit per window engine,
per decoder lane, per crossbar slice, in the input packer and per SRAM bank,
where the gated clock drives the macro's clock pin.

The tree of ``clk_core`` is built in five steps. The settings are listed
below.

1. The SRAM clock pins are taken off the tree, so that the tree builder does
   not give them a macro tree of their own, clocked ahead of the registers.
2. The tree builder clusters the sinks of each clock net (the free register
   tree and each gated net) in groups of at most 12 within 25 um, and buffers
   the trunk every 50 um with ``BUFx12``, ``BUFx8`` and ``BUFx4``.
3. Each SRAM clock pin joins the leaf net of its own clock that is driven
   nearest to it.
4. The clock nets are repaired to the clock-path slew limit. The tree
   builder joins the last branch points of an H-tree to their leaf buffers
   by plain wires, up to 190 um long on the detector trees, and leaves
   ``ICGx2`` on the clock gates that drive one SRAM (25 fF). At the wire
   model below such nets reached 260 ps at SS. A net over 60 ps is split in
   two along its longer side with a ``BUFx12`` for each half, a compact
   group far from its driver gets a repeater halfway, and a net whose loads
   all lie within 30 um of a weak driver gets ``BUFx16f`` or ``ICGx5``.
   Nets are taken from the root down, since a slow edge slows every net
   below it. The repair stops at the first round that leaves as many nets
   over the limit as the round before, and names the nets it leaves, which
   the ECO's clock passes then judge on the extraction (``257e7ed``). On
   the placement of the clean run of ``f12f8a0`` eight or nine repeater nets
   stayed over from the third round on, and each of the thirteen rounds
   after it put another repeater halfway on them: a chain of seven
   ``BUFx16f`` on the free register tree made its registers 111 ps late
   (``u_ctrl.sphase[2]`` at 737 ps against 626 ps with the stop, at the
   clock-tree stage), which left the enable of
   ``u_pdec.u_row_gate`` at -35.6 ps after global route and the worst setup
   path of the routed layout, from ``u_ctrl.sphase[0]``, at -39.8 ps.
5. The port registers of the ``smp_`` and ``dec_`` interfaces and the last
   register of each ``clk_core`` scan chain, which drives ``scan_out``, are
   brought to within 30 ps of the mean clock arrival of all registers of
   ``clk_core`` at SS. Delay buffers that the tree builder put ahead of
   port registers that are late on average are taken out, one at a time.
   A gated tree whose port registers are still late takes its clock one or
   more buffers higher up its own branch. A late leaf buffer that clocks
   only registers, or a single late port register, moves to the nearest
   clock net of its own gate that arrives early enough, and a round of such
   moves that leaves more port registers outside the aim is undone. Early
   port registers get a ``BUFx4`` at their clock pin. Registers never leave
   the branch of their clock gate.

The port budgets count from the mean clock arrival of all registers of the
clock, and sign-off holds each port register within 5% of the period
(47 ps) of that mean. The port registers sit on the free register tree,
behind the delay buffers with which the tree builder balances it against the
gated trees, and on the sample-buffer entry trees, whose west-edge leaves
get repair repeaters in step 4. The 30 ps aim leaves 17 ps for the routed
clock wires.

The SDC limits the clock-path slew to 70 ps at SS, so that the typical
corner keeps the 60 ps that sign-off allows at the register clock pins. The
repair aims 10 ps below it, because routed clock wires detour.

=============================  ==========================================
Setting                        Value
=============================  ==========================================
Sink cluster size              12
Sink cluster diameter          25 um
Buffer distance                50 um
Clock buffers                  ``BUFx12``, ``BUFx8``, ``BUFx4`` (LVT)
Clock-path slew limit (SDC)    70 ps
Clock wire model               M5 (19 ohm/um)
Clock-net repair target        60 ps at SS (estimate)
Port-register aim              within 30 ps of the mean of all registers
=============================  ==========================================

``make check-clock-slew`` reads the slew at every pin of every clock net of
the final layout at SS, TT and FF in both modes and fails where one is over
the SDC's limit.

The tree as built was measured on the final layout of run 12 (the ECO's
layout that sign-off passed) by ``scripts/clock_latency.tcl``, which
``make views`` runs in a session of each corner. The figures below are the
insertion delay from the clock pin to the register clock pins at the rising
edge, without derate; port registers are the registers behind the
functional ports.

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

The spread over all ``clk_core`` registers, 253.9 ps at SS and 158.4 ps at
FF, is not a budget of its own: sign-off times each path with the arrivals
at its own launch and capture registers, and setup (+7.6 ps at SS) and hold
(+2.1 ps at FF) are met on that layout. The port registers lie from 32.1 ps before to 37.9 ps after the mean
of all registers at SS, over the 30 ps aim of step 5 at the late end.
Sign-off, which times the tree with the derates of the constraints,
measured them at most 30.0 ps from their mean at SS (25.6 ps at TT, 23.9 ps
at FF) against its 47.2 ps. On the same layout ``make check-clock-slew``
found at most 64.4 ps at SS, 59.0 ps at TT and 57.0 ps at FF over the
25,341 clock-tree pins against 70 ps, and sign-off 49.7 ps at TT on the
register clock pins against 60 ps.

9.2 Clock crossings
-------------------

Three paths cross between the clocks, and each ends in a two-stage
``teq_sync`` in the receiving domain:

- the configuration bus (15 bits) with its request toggle, from ``u_regs``
  to ``u_ctrl``, and the acknowledge toggle back,
- the status snapshot bus (97 bits) with its toggles, from ``u_ctrl`` to
  ``u_regs``,
- the synchronized core reset, into ``u_regs``.

The buses are held stable by their handshakes and are not synchronized. Every
crossing between the clocks, in both directions, carries a ``set_max_delay``
of one ``clk_core`` period (0.943 ns) without clock latency and with its hold
check removed, and so do the paths from the reset pins. The receiver samples a bus at least two cycles
after it sees the synchronized toggle, so every bus bit has settled by then.

9.3 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through ``teq_reset_sync`` in their own domains. Functional flops
use synchronous reset from the synchronizer output, because ASAP7 scan flops
have no reset pin. The synchronizer flops are non-scan flops with
asynchronous clear, and their outputs gate ``smp_ready``, ``dec_valid``
(core) and ``reg_ack`` (register block), so each falls with its reset pin
and no port accepts a transfer while the logic behind it is in reset. What
each reset does alone and its minimum length are specified in the Interface
Specification.

9.4 Configuration
-----------------

The configuration registers live in ``u_regs``. When they differ from the
configuration bus, or after either reset, and no transfer is pending,
``u_regs`` copies them to the bus and flips a request toggle. The core copies
the bus into its shadow register on the second cycle after it sees the
synchronized toggle differ, and returns an acknowledge toggle. The bus does
not change until that acknowledge is back. Each accepted frame start copies
the shadow into that frame's own configuration (one copy per sample slot),
and every pass and half-iteration of the frame uses its copy, so a frame
never mixes two configurations. Status counters cross back by the same kind
of handshake in a continuous loop.

A frame's copy is read only when one of its passes or its R starts. The
detector keeps the level and h1 of each pass in one of its two pass
contexts, so the backward tail of a pass keeps its own values while the next
pass runs, and R keeps alpha and beta until it ends. A later frame that
takes the sample slot during D2 of the frame before it therefore never
changes that frame's configuration. C uses none.

During a core reset the core's acknowledge toggles follow the request
toggles, so a transfer or snapshot that is in flight is dropped without a
copy. After a core reset the first transfer must set the request toggle,
because until its first copy the core follows a change of the toggle to 0
without a copy. ``u_regs`` therefore clears a toggle left at 1 before that
transfer, and only with no transfer pending, so the clear never meets a
copy even when it reaches the core after its reset has ended. The first
transfer is the one that ``u_regs`` sends once it sees the core out of
reset. It carries every write made during the reset, and ``smp_ready`` stays
low until it has been copied. No copy is made during a core reset.

A register block reset alone changes neither request toggle nor the
configuration bus. A transfer in flight is therefore copied whole with its
own bus value, and the first transfer after the release, which waits for
its acknowledge, carries the reset values, even when a write is made while
it waits. The write follows in the next transfer. A snapshot request goes only with
none in flight, and the status copies take a snapshot only when it answers a
request made while neither reset was seen, so a snapshot in flight at a
reset is let in without a copy. Both resets together clear both request
toggles at once, which defines them after power-on.

10 Test
=======

Every functional flop is a scan flop (``SDFH``), stitched by the layout flow
into 8 chains in placement order. Chains 0 to 6 hold about 2,780
``clk_core`` flops each and chain 7 the 170 ``clk_reg`` flops, so no chain crosses between the clocks.
The reset synchronizer flops are the only non-scan flops. Shift mode is set
as follows.

===============  ===========================================================
Signal           Shift mode
===============  ===========================================================
``scan_en``      1, scan flops shift and every clock gate is enabled
``test_mode``    1, reset synchronizers bypassed (reset pins drive directly)
``clk_core``     100 MHz
``clk_reg``      100 MHz
``rst_core_n``   held high
``rst_reg_n``    held high
``scan_in``      chain ``i`` input on bit ``i``, output on ``scan_out[i]``
===============  ===========================================================

In the RTL ``scan_out`` is tied low, because the chains exist only after
stitching. The SRAM contents are lost in shift mode.

11 Power
========

11.1 Grid
---------

Standard cells have their rails on M1 and M2. The straps are M5 (vertical),
M6 (horizontal) and M7 (vertical), and the M7 straps are the block's supply
pins. The M5 straps also cross the macros, where V4 cuts reach the macros'
M4 supply stripes. The grid as built is listed below, with the pitch given
per net and the other net offset by half a pitch.

=====  ==========  ==========  ==========  ==========================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==========================================
M1     horizontal  0.018       0.54        cell rails
M2     horizontal  0.018       0.54        rails over M1
M5     vertical    0.504       10.8        over cells and macros
M6     horizontal  0.544       7.5         ties M5 to M7 within 3.75 um of any point
M7     vertical    0.544       10.0        block pins and feed points
=====  ==========  ==========  ==========  ==========================================

The M6 to M7 vias use a cut pitch of 0.078 um, because the default array
puts the cuts 34 nm apart and the DRC deck asks for 45 nm. The M6 straps
block about 18% of the M6 tracks, which leaves 2,135 of them over every
macro column. ``scripts/m6_tracks.py`` counts the 1,391 east-west bus wires
over the busiest column against them, 65% of the free tracks with 30% kept
spare (section 12.6).

11.2 Feed points
----------------

VDD and VSS enter only at M7 feed points, which sign-off reads as power
sources. Each net is fed at every crossing of its M7 straps (10 um apart)
with every other one of its M6 straps (15 um apart), 525 points a net. A
crossing feeds both layers at once, which keeps the spreading drop near each
point small. The parent grid must bring the supply to these points, for
example with M8 straps 15 um apart per net and V7 cuts on each M7 strap
that they cross. ``make feed-points`` writes the points from the floorplan
database into the sign-off configuration.

11.3 Static drop
----------------

The static drop limit is 3% of the 0.7 V typical supply per rail (21 mV),
and as a flat block Walleye-TEQ takes all of it. The grid is sized for the
workload power that sign-off measured on run 3, 178.7 mW, which includes the
specification's analysis powers of 3.0 mW per ``fakeram_256x128`` and
0.8 mW per ``fakeram7_64x28`` on top of their Liberty power. Each
``fakeram7_64x28`` then draws 3.6 mW from 88 um2, and the worst drop sits at
these macros.

The first grid fed each net every 30 um and had M6 every 15 um, and
sign-off measured 3.76% on VDD and 3.57% on VSS on run 3. The drop was split
at the M5 straps by running the analysis with the layers above M5, and then
those below, made nearly lossless. The part above M5 was 1.84% against its
budget of 1%, and the part below 1.26% against 2%, so the feed points and the
M6 straps were the cause. The variants below were analyzed with
``scripts/ir_study.tcl`` on the clock-tree database of run 3 with its
workload power, the grid rebuilt for each. The analysis gives the same drop
as sign-off at the macros of window 1.

=========================================  ==========  ==========
Grid                                       VDD (%)     VSS (%)
=========================================  ==========  ==========
First grid, fed every 30 um                4.32        3.57
Fed every 10 x 15 um                       2.67
Fed every 10 x 15 um, M6 every 7.5 um      1.80        2.02
Fed every 10 x 15 um, M5 every 5.4 um      1.74
Fed every 10 x 15 um, both                 1.23
=========================================  ==========  ==========

The grid as built is the third row. It leaves about a third of the limit for
the power that closure adds, and keeps M5, which the vertical signal routing
needs over the cells, as it was. On the global-route database of run 4, with
run 3's power carried over by instance and cell type (174.6 mW), the study
gives 1.80% on VDD and 1.99% on VSS.

12 Floorplan
============

12.1 Outline
------------

The 14 ``fakeram_256x128`` macros are 16.72 x 84.0 um (1,404.5 um2 each) and
the 8 ``fakeram7_64x28`` macros 14.63 x 6.0 um (87.8 um2 each), 20,365 um2
in all. With the 19,636 um2 of cells in the synthesized netlist the total is
40,001 um2, and at 52% utilization the core needs 76,925 um2. The die is
1.6:1 with its long side east-west, 357.696 x 223.560 um (6,624 sites by 828
rows of 0.27 um). The core keeps 2.16 um (8 rows) to the north and south,
so that macro rows stay on a 2.16 um grid that puts the M4 pins of both
SRAMs on track, and 3.402 um to the east and west. The core is 350.892 x
219.240 um (6,498 sites by 812 rows), 76,930 um2, which gives 52.0%
utilization on the synthesized netlist and 54.2% after the scan swap.
Coordinates below are die coordinates.

12.2 Keep-out
-------------

The northeast corner is kept out for the lane's process and thermal monitor,
one fifth of the core width by one fifth of its height, 70.18 x 43.85 um (x
from 284.12 to 354.29, y from 177.55 to 221.40). It is a hard placement
blockage, M1 to M4 obstructions run from it on to the die edge, and the rows
there are removed so that no tap or filler lands in it. Only the M5 to M7
grid crosses it.

12.3 Regions
------------

The regions follow the data flow from west to east, as listed below. A macro
column is two macros stacked from the south core edge, the upper one at
y = 86.40 um to stay on the 2.16 um grid, so a column reaches y = 170.40 um.

==================  =================  ======  ==============================================
Region              x (um)             Width   Contents
==================  =================  ======  ==============================================
Packer channel      3.40 to 11.50      8.10    sample input logic, ``smp_`` pins
Sample field        11.50 to 73.80     62.30   column 0 (R0) and column 1 (MY) back to
                                               back, a 12.14 um channel, column 2 (R0),
                                               each column one frame slot
Detector            73.80 to 201.37    127.57  eight window engines in a 2 x 4 array with
                                               their 64x28 macros flush against the macro
                                               columns, a 17.28 um control strip at the
                                               south, both crossbars at the east edge
Extrinsic field     201.37 to 304.29   102.92  columns MY, R0, MY, R0 (banks 0 to 7) as two
                                               pin-to-pin pairs, each around an 18.02 um
                                               channel with its bank ports and muxes
Decoder             304.29 to 354.29   50.00   product decoder and output packer, south of
                                               the keep-out, ``dec_`` pins
==================  =================  ======  ==============================================

The extrinsic columns end 7.15 um below the keep-out, so the east pair
reaches under its west part. A window engine cell is 63.78 um wide and
50.49 um tall.

Pins are placed by edge on M4 (west and east) and M5 (south). The ``smp_``
pins are on the west edge within 30 um of its middle, beside the packer
channel. The ``dec_`` pins are on the east edge within 15 um of the middle
of the part below the keep-out. The ``reg_`` pins, then the clocks and
resets, then ``scan_`` and ``test_mode`` are on the south edge under the
detector's control strip.

12.4 Macro orientation
----------------------

Every signal pin of a ``fakeram_256x128`` is on M4 along its west long edge.
The macros therefore stand upright (84 um in y), each facing a logic
channel, and are mirrored about the y axis (MY) where the channel lies to
the east. They are never rotated. In the sample field column 0 (R0) faces
the packer channel, column 1 (MY) stands back to back with it, and column 2
(R0) faces column 1 across the sample channel. In the extrinsic field banks
0 to 3 face the west channel and banks 4 to 7 the east channel. The 64x28
macros have their pins on their west edge. Those of the even windows stand
at the west edge of the detector (MY) and those of the odd windows at its
east edge (R0), each facing its own window's logic.

12.5 Hold-buffer room
---------------------

The SRAM inputs in use are 636 on the sample banks (ce, we, 8 address and 96
data bits each), 720 on the extrinsic banks (80 data bits each) and 288 on
the forward-metric macros, 1,644 in all. With about five hold buffers per
input at the fast corner (an estimate, since the fakeram views are typical
only) the layout adds about 8,200 cells within a few um of the pin edges.

A 3.024 um strip along the pin edge of every SRAM is limited to 50% density
in global placement, which leaves room at the pins for these buffers. The
strips are removed before detailed placement. They are partial blockages,
and the detailed placer counts the row-end cells inside them as outside the
rows (DPL-0004 on 4,552 cells), so it would refuse to legalize. The room
that global placement left stays free for the repair.

12.6 M6 tracks over the macro columns
-------------------------------------

Over a macro only M5 to M7 are free, and M6 is the only horizontal layer, so
every bus that crosses a macro column uses M6. The wires that cross each
column were counted from the unit connectivity and the floorplan, against
the M6 tracks that the straps of section 11.1 leave, with 30% kept spare
(at most 70% use). The results are given below for the floorplan of run 4.

===============================  ======  ======  ======  =======
Column crossed                   Wires   Free    Use     Verdict
===============================  ======  ======  ======  =======
Sample, columns 0 and 1          0       2,135   0%      pass
Sample, column 2                 336     2,135   16%     pass
Extrinsic, each column           1,391   2,135   65%     pass
===============================  ======  ======  ======  =======

The count places both crossbars at the east edge of the detector. With the
request slices in the extrinsic channels, as first planned, the middle
columns would carry 1,777 wires on 2,495 tracks (71%) and fail, because each
slice would pull every window's request across the first pair of columns.

13 Closure plan
===============

Synthesis maps for delay with LVT cells first and SLVT allowed for at most
25% of instances, with a target of 850 ps. The 93 ps below the 943 ps period
are kept for wires, scan muxes and clock skew. The flow repairs setup and
hold at the slow and fast corners with 5% OCV and the stated uncertainty. The
SDC that repair and signoff both read derates the fakerams by 10%, because
their views are typical only, and SRAM read paths are budgeted at 240 ps
clock-to-output (218 ps in the typical view plus the derate). This leaves
about 12 to 14 levels of simple logic per cycle after about 300 ps of skew,
setup, SRAM output and wire.

The SDC is arranged by clock and interface. The port budgets are 380 ps on
the ``smp_`` ports, 470 ps on the ``dec_`` ports and 2.25 ns on the ``reg_``
ports. The clock crossings and the reset pins carry the ``set_max_delay`` of
section 9.2 with a written reason, and there is no other exception. The SDC
is read again after the clock tree, and the last violations are fixed by a
scripted ECO on the routed database (section 13.1).

The seven-metal platform (LEF, layer RC and GDS layer map) is derived from
the installed kit at build time by removing V7, M8, V8, M9 and the layers
above, so the kit's DRC and LVS decks run unchanged. Signals route on M2 to
M7, and the routed GDS must carry no shape on M8, M9, V7 or V8.

The flow is ORFS on that platform with the slow and fast corners. Synthesis
uses no adder map and the timing-driven ABC script at 850 ps. Scan flops are
swapped in after the floorplan and stitched after global placement (section
10), with every synchronizer first stage followed directly by its second
stage in the chain. The SRAM clock pins are kept off the tree while it is
built, and the SDC is read again after the clock tree. Metal fill is off,
because the kit ships no fill rules and its DRC deck has no density check.
ASAP7 has no antenna rules.

CI holds the placed design and the flow settings to this floorplan and to
the scan plan (utilization, keep-out, pin edges, macro orientation and pin
facing, chains and routing layers), and runs the flow through global
placement and the early signoff. The full signoff runs outside CI.

The RTL was frozen at commit ``aff83f8`` and changed once after that, at
commit ``3a3f1b9``. The report of sign-off's rtl check on run 3 listed
registers of the detector without a partner in the netlist, and some of them
were constant or copies in the RTL: three bits of each ``need_new`` and one
of each ``need_old`` that are always 0, ``lookup_window[2]`` and
``lookup_odd[2]`` that copy entry 0, and ``lookup_sub[2]`` that is constant.
They were removed, and the bench, coverage and mutants were run again on the
changed RTL. The RTL is frozen at ``3a3f1b9``. A later change to ``rtl/``
needs a reason from a report, a review or a failing test.

Synthesis names each flip-flop exactly after its register bit
(``flow/synth.tcl``), so that the netlist can be read against the RTL by
name. Unpacked arrays (the sample streams' ``slot`` words among them) reach
synthesis as memories, and they are mapped to word registers before the
coarse memory passes, which would otherwise join the words of a shift array
into one wide word named after the first (``slot[0][92]`` for
``slot[15][2]``). Sign-off's rtl check passes on run 5.

13.1 ECO on the routed database
--------------------------------

``make eco`` mends the routed layout of the flow in four passes. Each pass
is a flow variant of its own that starts from the previous layout and its
extraction, and ends with the flow's final report, which extracts the
result for the next pass. The first three passes run that report without
its metrics, grid analysis and corner tables (``f12f8a0``), which no later
pass reads: on run 7's first clock pass it took 1.8 instead of 9.8 minutes
and wrote the same database, netlist and SPEF, byte for byte but the SPEF's
date line. The last pass runs the full report.

===============  ==============================================================
Pass             Changes
===============  ==============================================================
``eco_clock``    Clock nets with an extracted slew over 60 ps at SS, at a load
                 or at the driver's output, are split as in step 4 of section
                 9.1, or get a stronger driver (``ICGx8DC`` for ``ICGx5``).
                 A net whose loads are all clock buffers is left up to 66 ps
                 (the SDC's 70 ps on clock paths less 4 ps), and a net with
                 port registers below it later than the mean gets the
                 stronger driver wherever one exists, since a split adds a
                 buffer's delay to all of them.
                 A leaf buffer that clocks only registers, whose port
                 registers are all more than 35 ps after the mean arrival,
                 moves as a whole to the nearest earlier clock net of its
                 own gate within 70 um (``1d82b24``).
                 Other port registers more than 35 ps after the mean arrival
                 join the nearest clock net of their own clock gate, within
                 60 um, whose loads see the clock between 30 ps before and
                 32 ps after it. All of this is judged on arrivals that are
                 the extracted ones plus the change of the placement
                 estimate of all nets from before the pass, so that a new
                 buffer's delay and a new load's effect on the other loads
                 of its net count; moves that leave a port register below
                 their new net more than 37 ps after the mean and more than
                 2 ps later than before are undone.
``eco_clock2``   The same on the first pass's extraction, because the routes of
                 the new clock nets detour too.
``eco``          Slew and capacitance repair with a 10% margin, then the
                 drivers of pins still over a limit sized up one step at a
                 time on the extraction until their nets are 5% under, setup
                 repair by sizing and Vt swap without new buffers (5 ps
                 margin), and chains of ``BUFx2`` at hold endpoints below 2 ps
                 at FF or SS, while setup keeps 25 ps.
``eco2``         The same on the extraction of ``eco``, because that pass judges
                 its new buffers and nets before they are routed.
===============  ==============================================================

The timing pass sets the flow's dont-use list itself, as every flow stage
does. Before it did, the repair of run 7's ECO placed 17 ``HB1xp67`` hold
buffers as wire repeaters, and one of them left 449 ps on a 90 um net.
``repair_design`` sizes with its own wire model, which does not see the
extracted wires, so it left a detoured 39 um net with 23 fF on an
``INVx1``. The size steps after it are judged on the extraction, which a
resized cell keeps.

Unchanged cells are held in place while new and resized cells are
legalized with two free sites on each side. Changed cells lose the wires of
their nets, and cells within 1 um of them lose the wires of their nets of up
to 16 pins. Detailed routing runs in a process of its own. On run 7 it
stopped at its third iteration (DRT-1231) in the first three passes, each
time on a pin of an unchanged register (a scan enable, a D and a scan
input pin), whose routed wires land where the ECO session's pin access has
no access point inside the router's window. The first and third stops fell
on the same pins in both builds of the ECO. The router therefore starts again, up to four times, after
the cells of the pins named in the log lose the wires of all their nets.
Taking up the small nets of every cell on a clock net that is routed again
did not prevent the stop of the second clock pass.

14 Verification
===============

The top-level testbench checks every decision beat against the reference
model with the configuration that its frame started under. Bank conflicts,
sample bank reads and the packer queue are checked by assertions in the
RTL, because the testbench cannot see inside the design.

Every run also checks the port rules of the Interface Specification in each
cycle. ``smp_ready`` and ``dec_valid`` must fall with ``rst_core_n`` and must
not follow ``smp_valid``, ``smp_sof``, ``smp_data`` or ``dec_ready`` within a
cycle, ``smp_ready`` must be low in the cycle after the last beat of a frame,
and a stalled decision beat must hold. The register port is held to the
four-phase order, and ``reg_rdata`` may change only with a read. Whenever a
run goes idle, the counters are read just past the snapshot age of 8
``clk_reg`` periods after the last count and must be exact.

The runs are listed below.

========================  ====================================================================
Run                       What it checks
========================  ====================================================================
``workload``              Frames back to back at full rate, frame time against 2,048 cycles
``half_rate``             One beat every second cycle, ``smp_ready`` never low for an offered
                          beat in steady state, frame time
``backpressure``          Random ``dec_ready`` bursts and long stalls, stray frame starts
``lone``                  One frame and then idle, with STATUS read while it is in flight, a
                          burst of three frames, and the three designed frames of section 14.1
``config``                Configuration writes while frames are in flight
``config_race``           Twelve frames at full rate with CHANNEL and DECODER rewritten after
                          every frame start, so that frame n + 3 takes the sample slot of
                          frame n during D2 and C of frame n with an h1 of the other sign
``core_reset``            ``rst_core_n`` alone in mid-traffic and an access at once after it
``core_reset_write``      A write during ``rst_core_n``, or just before it with its transfer in
                          flight, and a frame start offered from the release on, which must
                          decode with the new configuration, with the counters and STATUS read
                          at the fifth ``clk_reg`` edge of the reset
``reg_reset``             ``rst_reg_n`` alone in mid-traffic, ``reg_rdata`` in the reset and
                          FRAMES_IN at once after it
``reset_min`` (3)         Each reset and both together at the minimum length, from random
                          states and in each cycle of a crossing
========================  ====================================================================

Sign-off allows at most twelve runs of the testbench, so every run but
``reset_min`` uses one seed. The ``config_race`` run guards the rule of
section 9.4. It fails on a design whose D2 takes the shadow configuration
instead of its frame's copy, and the design as built passes it.

14.1 Designed frames
--------------------

The vector frames decode the same on a design with a single fault in
several places of the datapath, because R and D2 damp most faults before C
decides. Three frames (four in the release 1.1 testbench) are therefore
built in the testbench itself. Each is a product codeword of chosen
information bits sent over the noise-free channel
of section 2.4 with H1 = 0, with samples replaced on chosen symbols, and each
decodes to its own information bits in the reference model. H1 = 0 makes
every LLR depend on its own sample and a-priori values alone, so the LLRs
seen by R and C follow from the replaced samples by hand. The frames are
listed below.

======  =====  ==  =====  ====  ======================================================
Frame   LEVEL  H1  ALPHA  BETA  What it reaches
======  =====  ==  =====  ====  ======================================================
f32     6      0   0      0     The merge of the C tracker. Column 3 has weak errors in
                                rows 4 to 6 below a strong first tile, so three new
                                entries pass every kept one.
f33     6      0   3      15    R corrections outside the four tracked positions, in
                                rows 4a at column 1 (syndrome 5) and in rows 4a + 1 at
                                column 21, eight rows each.
f34     13     0   0      0     The backward acquisition. A level 2 symbol 11 below its
                                expected sample opens sub-windows 225 and 233, so the
                                acquired start metrics decide the last symbol of
                                sub-windows 224 and 232.
f35     6      0   3      15    Release 1.1 testbench only. R corrections by syndrome 3
                                at column 0 (rows 4a + 3), a weak 1 at column 40 beside
                                the second least reliable position of its tile (rows
                                4a + 2), and a correction at column 113 in rows 64 to
                                79, in the last tile that D1 writes to bank 1.
======  =====  ==  =====  ====  ======================================================

In f32 and f34, BETA = 0 and weaker positions placed ahead in the same rows
keep the targeted bits out of the least reliable positions of R, so R writes
nothing back over them. In f34 weaker positions in column 15 do the same for
C, which then cannot correct the bits that a wrong start metric turns. A
design that loses one of these effects leaves decision errors in the frame.

15 Release 1.1 ECO
==================

Release 1.1 adds the sample stall counter SMP_STALLS (Interface
Specification, sections 4.2 to 4.4) and changes ID to 0x5445_5132. It also
mends two faults of release 1.0: window 7's first acquisition read at W = 8
(section 8.1) and the configuration and snapshot handshakes under a reset
(section 9.4). The changes arrive after release 1.0 was signed off, so they
are made as one functional ECO on release 1.0's final routed database. Release 1.0's RTL,
testbench and scripts stay as they are and ``make`` still builds its
database. The RTL and testbench changes are the patches in ``eco/``, which
``make eco1-src`` applies to a copy in ``build/eco1/src``.

15.1 Change
-----------

The RTL change adds one register stage and one counter to the existing
status path, as listed below.

=====================================  ============  =================================================
Register                               Clock         Next state
=====================================  ============  =================================================
``u_sbuf.smp_stall``                   ``clk_core``  ``smp_valid`` and not ``smp_ready_int``, cleared
                                                     in core reset
``u_ctrl.smp_stalls[31:0]``            ``clk_core``  plus 1 when ``smp_stall`` is set, cleared in core
                                                     reset, wraps at 2^32
``u_ctrl.snap_bus[128:97]``            ``clk_core``  ``smp_stalls``, loaded with the other snapshot bits
``u_regs.status_smp_stalls[31:0]``     ``clk_reg``   ``snap_bus[128:97]``, loaded and cleared with the
                                                     other status copies
``u_regs.reg_rdata[31:0]`` (changed)   ``clk_reg``   read mux with 0x001C and the new ID
=====================================  ============  =================================================

The mends add three registers of ``clk_reg`` and one of ``clk_core``.
``u_regs.restart`` is set while the core is seen in reset, and
``u_regs.send_reset`` while the register block is in reset, and each is
cleared at the next transfer. ``u_ctrl.snap_valid`` is loaded with the
core's ``rst_n`` at every toggle of ``snap_ack``, so it is 1 when the
acknowledge came with a snapshot, and ``u_regs.snap_valid_sampled`` samples
it at every ``clk_reg`` edge. They change the next state of the release
1.0 registers below.

=====================================  ============  =================================================
Register                               Clock         Change
=====================================  ============  =================================================
``u_det.lookup_valid[2]``,             ``clk_core``  also set in the cycle that takes a pass, from the
``u_det.lookup_slot[2]``                             pass inputs (window 7's first acquisition word)
``u_regs.cfg_req``, ``u_regs.resend``  ``clk_reg``   held by a register block reset, a toggle left at
                                                     1 cleared before the first transfer after a core
                                                     reset, cleared by both resets together
``u_regs.cfg_bus[14:0]``               ``clk_reg``   loaded whenever a launch could go, in a register
                                                     block reset too, never during a clear, and the
                                                     reset values at the first launch after a
                                                     register block reset
``u_regs.snap_req``,                   ``clk_reg``   no request in flight at a new request, none while
``u_regs.snap_wait``                                 either reset is seen, cleared by both resets
                                                     together
``u_ctrl.cfg_ack``, ``cfg_seen``,      ``clk_core``  until the first copy after a core reset, the
``cfg_ready``, ``cfg_shadow[14:0]``                  acknowledge follows a toggle at 0 without a copy,
                                                     and no copy is made in core reset
``u_ctrl.snap_ack``                    ``clk_core``  follows the request at every edge, core reset
                                                     included
``u_ctrl.snap_bus[96:0]``              ``clk_core``  loaded at every toggle of ``snap_ack``, core
                                                     reset included
``u_regs.status_frames_in[31:0]``,     ``clk_reg``   loaded only when ``snap_valid_sampled`` is 1
``status_frames_out[31:0]``,                         at the arrival of the acknowledge
``status_sof_errors[31:0]``,
``status_cfg_ready``
=====================================  ============  =================================================

``smp_ready`` is ``smp_ready_int`` gated by the synchronized core reset, so
the registered ``smp_stall`` counts exactly the edges of section 4.4 of the
Interface Specification. Registering it keeps the port input
``smp_valid`` to one gate ahead of a flop, as for ``in_sof`` and
``sof_error``, and delays the count by one cycle, the same delay as
FRAMES_IN and SOF_ERRORS, so the four counters of one snapshot stay
consistent.

The new counter, its snapshot bits and their copies are status registers
like FRAMES_IN and its copies, which the RTL keeps on the free-running
clock with an enable. The RTL's clock gates (``teq_clock_gate``) serve wide
data words that load at a low rate. The new registers follow the status
registers and have no gate, which also keeps the clock tree of release 1.0
as built, apart from their sinks.

15.2 Cells and registers
------------------------

Synthesis of the patched copy with release 1.0's script and settings
(``make eco1-synth``) gives 160,180 cells against release 1.0's 159,276.
Flat synthesis maps the whole design again, so ABC restructures logic far
from the patch, and of a set of equal registers it can keep another one (19
detector registers are named differently). The ECO therefore names the
registers that the patch changes (``u_regs.reg_rdata[*]`` and those of the
second table of section 15.1) and the scope in
which it adds registers (``u_sbuf``, ``u_ctrl``, ``u_regs``), and sign-off's
equivalence of the final layout with the patched netlist proves that
nothing else changed.

The fan-in cones of the 267 changed and 101 new registers, copied from the
patched netlist back to registers, ports and nets of release 1.0 that the
layout still holds, are listed below (``scripts/eco_cones.py`` on the two
synthesized netlists).

==============================================  ======
Item                                            Count
==============================================  ======
New registers (scan flops)                      101
New logic cells                                 1,121
New nets                                        1,222
Nets of release 1.0 that the cones reuse        248
Changed registers (new D net)                   267
==============================================  ======

The figures come from the synthesized netlist of release 1.0. The ECO runs
the same analysis on the netlist of the final database, in which the flow
has buffered and resized, so the reused nets and the cells copied can
differ a little. The old read mux of ``reg_rdata`` and the old next-state
logic of the other changed registers become dead and are removed, with the
cells of release 1.0 that only they used.

15.3 Method
-----------

``make eco1`` runs two passes of the kind of section 13.1 on release 1.0's
final layout (the ``eco2`` pass).

1. ``eco1`` (``flow/eco1.tcl``) writes the layout's netlist, computes the
   patch from the two synthesized netlists and the layout's netlist,
   creates the new nets, registers and gates, connects the changed
   registers' D pins to their new cones, and removes the gates that no
   longer drive anything. Each new register is the ``SDFH`` scan twin of
   its synthesized flop. The changed nets are routed incrementally with
   the retries of section 13.1 on DRT-1231, and the stage report extracts
   the result.
2. ``eco1_timing`` (``flow/eco1_timing.tcl``) repairs the ECO's cells on
   that extraction as release 1.0's timing pass does: fan-out, slew and
   capacitance, setup by sizing, and chains of ``BUFx2`` in front of hold
   endpoints under 2 ps, then routing and extraction. Every cell of
   release 1.0 is ``dont_touch`` during the repair, so none is resized or
   moved, and the pass stops if one was.
3. ``eco1_timing2`` runs the same script again on the extraction of the
   first timing pass, because that pass judges the nets and buffers that
   it adds without their wires, as release 1.0's second timing pass does.
   Its result gets the final report and GDS, and it is the layout that
   release 1.1 signs off.

The new counter mirrors SOF_ERRORS bit for bit, so each new register is
placed at its SOF_ERRORS twin (``u_sbuf.smp_stall`` at ``u_sbuf.sof_error``,
``smp_stalls[i]`` at ``sof_errors[i]``, ``snap_bus[97+i]`` at
``snap_bus[64+i]`` and ``status_smp_stalls[i]`` at ``status_sof_errors[i]``),
``u_regs.restart`` and ``send_reset`` are placed at ``u_regs.resend``,
``u_ctrl.snap_valid`` at ``u_ctrl.snap_ack`` and ``u_regs.snap_valid_sampled``
at ``u_regs.snap_wait``, and each takes its twin's
clock and scan enable nets, so it sees the clock at the arrival of its twin. A clock net takes at most four new sinks, and a
register past that takes the net of the nearest register of its module on
the same clock with room. The new gates start at the mean position of what
they connect to (the driver of a net of release 1.0, or every pin of a new
net), found in 40 rounds between the fixed registers. Nets with more than 32
loads (resets, load enables) are no anchor. The driver of such a net of
release 1.0 can be far away, and a new one would pull all of its loads to
one place, away from the registers that they feed. A gate with no other net
is placed by all of its nets. All new cells are then legalized with every
start cell held fixed and two free sites on each side.

A port signal that the cones read is taken after its input buffer, so no
new load hangs on a port pin that has one. Other nets of release 1.0 that
the cones reuse are read at their drivers, on the driver side of any repair
buffers. The timing pass then puts all new loads of each such net behind one
buffer placed at its driver (BUFx2 for up to 3 loads, BUFx4f up to 10,
BUFx6f up to 20, BUFx12f above), so a release path keeps its own load and
gains one buffer input on a short wire. A net that an ECO cell drives
then reaches at most 16 pins within 60 um (half the perimeter of their
box). Larger nets have their loads cut in two across the longer side until
each group fits, with a buffer at the centre of each group of two or more,
and the driver's own net is treated in the same way. Drivers over a slew
or capacitance limit are then sized up one step at a time on the
extraction, and a new driver that has no stronger cell of its kind gets a
buffer for its loads in the same way. On release
1.0's layout the first pass alone left the ``dec_valid`` path of the core
reset at -0.8 ps (one new inverter at the end of a wire on its NOR2) and an
AOI21x1 of ``u_regs`` at 70 fF against 23 fF (64 new loads), which the
timing pass may not mend by resizing release cells (run 15).

15.4 Scan chains
----------------

Each new register joins a chain of its own clock between the nearest flop
of that chain and the next one, on the shortest chain that has a flop
within 60 um, or else the nearest chain. The 35 ``clk_reg`` registers join
chain 7, which grows from 170 to 205 flops. The 66 ``clk_core`` registers
lie in the packer channel (``smp_stall``) and the detector's control strip
(the counter, its snapshot bits and ``snap_valid``), which chains 0 to 6 cross as vertical
stripes, so they spread over the two or three chains within reach. Chains 0
to 6 hold 2,764 or 2,765 flops in release 1.0, and the aim is at most 40
flops between the longest and shortest after the ECO (1.5% of a chain),
which lengthens a scan load by the same share. The ECO writes the new chain
listing, and the scan shift runs (``make scan-shift``, both simulators) run
through every chain of the ECO's layout.

15.5 Timing of the new paths
----------------------------

The new paths and their budgets are listed below. Each is short against its
budget, and the timing pass mends what the extraction shows.

================================================  ===================================  =================
Path                                              Budget                               Logic
================================================  ===================================  =================
``smp_valid`` to ``u_sbuf.smp_stall``             943 ps less 380 ps input delay,      one AND gate
                                                  uncertainty and setup at SS          after the
                                                                                       ready logic
``smp_stall`` and counter bits to the counter     943 ps at SS                         32-bit increment
``smp_stalls`` to ``snap_bus[128:97]``            943 ps at SS                         load mux
``snap_bus[128:97]`` to ``status_smp_stalls``     943 ps ``set_max_delay`` without     load mux
                                                  clock latency (section 9.2)
``status_smp_stalls`` and ``reg_addr`` to         5.0 ns (``reg_addr``: 2.25 ns        read mux
``reg_rdata``                                     input delay)
``pass_take`` and the acquisition lookup to       943 ps at SS                         one AND-OR level
``u_det.lookup_valid[2]`` and ``lookup_slot[2]``                                       after
                                                                                       ``pass_take``
``cfg_req_sync``, ``cfg_ack`` and ``cfg_ready``   943 ps at SS                         two gates
to the ``u_ctrl`` handshake and shadow
``u_regs`` handshake registers and ``cfg_bus``    5.0 ns                               a few gates
Counter bit 0, scan links of new flops            hold at FF with 8 ps uncertainty     delay buffers
                                                                                       from the timing
                                                                                       pass
================================================  ===================================  =================

``u_sbuf.smp_stall`` is a port register of ``clk_core`` and counts in the
spread of port register arrivals (47.2 ps at SS). It is placed at
``u_sbuf.sof_error``, another register of ``smp_valid`` in the packer
channel, and takes its clock net.

15.6 Snapshot crossing with the wider bus
-----------------------------------------

The snapshot bus grows from 97 to 129 bits. All 129 bits are loaded at
every toggle of ``snap_ack``, in core reset too, and none is reset.
``u_regs`` copies the bus at the first ``clk_reg`` edge at which its
two-stage synchronizer shows the toggle, which is at least one ``clk_reg``
period (5 ns) after the bus was loaded, and the bus does not change again
until ``u_regs`` has sent its next request. Every new bit is bounded to
943 ps like the others (section 9.2), so it has settled long before the
copy. The new copies in ``u_regs`` are cleared by the register block reset
and while the synchronized core reset is low, in the same statement as
the other copies.

The core also toggles ``snap_ack`` while it is in reset, where it takes no
snapshot, so that no acknowledge of a request from before the reset is
left to meet a later one. ``u_regs`` sees the core reset and the
acknowledge through separate synchronizer bits, and the acknowledge can
show one ``clk_reg`` edge first. That happens when it arrives up to 943 ps
ahead of the reset on its route and an edge falls between the two, or when
the reset resolves one edge late. Each toggle of ``snap_ack`` therefore
loads ``u_ctrl.snap_valid`` with the core's ``rst_n``, and the status
registers copy the bus only when it is 1. ``snap_valid`` is loaded at the
same edge as the bus and crosses under the same bound, so it has settled a
full ``clk_reg`` period before the synchronizer shows the acknowledge. One
flop of ``clk_reg`` (``u_regs.snap_valid_sampled``) samples it at every edge
and gates the copy. The crossing is then one wire, and the enable of the 129
status registers is timed in ``clk_reg``. An acknowledge given in reset is then let in without
a copy, and a read before ``u_regs`` sees the reset returns the values from
before it (Interface Specification, section 4.3).

The core's ``rst_n`` falls asynchronously to ``clk_core``, because the reset
synchronizer clears at the pin, and the core uses it as data. Flops that
take the fall inside their setup windows at one edge can see it on opposite
sides, so ``snap_valid`` is the only flop of the snapshot that samples
``rst_n``. When it sees ``rst_n`` high at the acknowledging edge, the fall
came after that edge's setup window, the counters saw ``rst_n`` high one
``clk_core`` period earlier, and the bus holds a whole snapshot of the
running counters. When it sees ``rst_n`` low, the acknowledge is let in
without a copy. A flag that resolves late has settled within that period,
long before ``u_regs`` samples it.

The configuration acknowledge also follows its toggle in reset. The
register block reads no data with it, and the core copies nothing in
reset, so an early acknowledge can only let ``u_regs`` launch the next
transfer before it sees the reset, which it can do without one up to that
edge. The core drops such a transfer in its reset, and ``u_regs`` sends the
whole configuration again once it sees the core out of reset. At a copy
edge that meets the fall of the core reset, ``cfg_ready`` and the shadow
bits can take it on opposite sides, but the next edge clears ``cfg_ready``,
and it rises again only with the first copy after the release, which loads
the whole shadow.

The register block's ``rst_n`` also falls asynchronously to ``clk_reg``. A
launch toggles ``cfg_req`` only out of register block reset, but
``cfg_bus`` loads whenever a launch could go (``bus_load``), in reset too,
so the toggle and the 15 bus bits never take the fall on opposite sides and
the core never copies a bus that is part old and part new. With no
transfer pending the core copies nothing, so a load without a launch is
never seen.

15.7 Targets
------------

Every target of release 1.0 holds on the ECO's layout and is judged by the
ECO's own sign-off configuration (``signoff/walleye_teq_eco1.toml``), which
includes the same locked limits. Its ``[frozen]`` table starts from release
1.0's final database and keeps ports, pins, pin order, outline, placement
and clock tree, with the new registers (as new clock sinks) and the removed
cells listed as exceptions. The ECO's own goals, set here before its first
run, are listed below. The bounds follow their basis, which is computed
again whenever the patch changes. The figures below are for the patch with
the bus loads of section 15.6, from the cones of section 15.2.

=================  =======  ========================================================
Figure             Bound    Basis
=================  =======  ========================================================
``cells_moved``    0        every start cell is held fixed while new cells are
                            legalized, and is ``dont_touch`` in the timing pass
``cells_added``    2,100    101 registers and 1,121 cone cells of the patch's
                            synthesis, plus 1.5 delay buffers (run 5's hold ECO:
                            145 buffers at 94 endpoints) for each of up to 570
                            new hold endpoints (368 D pins, 101 scan inputs of
                            new flops, up to 101 scan inputs relinked to them)
``nets_rerouted``  63,000   about 30 nets taken up for each new cell (the nets of
                            the cells within 1 um), as in run 5's hold ECO
                            (4,096 to 4,368 nets for 145 buffers), for up to
                            2,100 cells. Sign-off compares the final layout with
                            the start, so the figure covers both passes.
=================  =======  ========================================================

15.8 Verification
-----------------

Sign-off allows twelve runs of the testbench, and release 1.0 uses all of
them, so the patched testbench (``eco/tb.patch``) checks the stall count
inside the existing runs. It keeps its own count of the edges with
``smp_valid`` high and ``smp_ready`` low by the rules of section 4.4 of the
Interface Specification, and holds every counter read to it. A read at a
quiet point must equal the testbench's counts exactly. A read in traffic
must lie between the count 8 ``clk_reg`` periods before the read edge and
the count at it, and no counter may fall between reads. The runs and what
they add are listed below.

========================================  ==============================================================
Run                                       Stall count checks
========================================  ==============================================================
``workload``, ``lone``, ``config_race``   exact reads of the four counters and STATUS when idle
``backpressure``                          reads in traffic every 10 to 150 ``clk_reg`` periods under
                                          ``dec_ready`` back-pressure, which must count stalls
``half_rate``                             SMP_STALLS keeps one value from the start of frame 2 to the
                                          last beat at one beat every second cycle
``core_reset``                            a nonzero count before the reset, 0 at the fifth ``clk_reg``
                                          edge of the reset and at a read raised at the release, then
                                          the stalls of a frame start held through the reset, exactly
``core_reset_write``                      0 early and late in a core reset
``reg_reset``                             a register block reset while stalls are counted, a read in
                                          the first cycle after the release (0), and the count kept
                                          through the reset in the next snapshot, with the waiting
                                          beats withdrawn
``config``, ``reset_min`` (three runs)    reads in traffic of all five status registers
every run                                 ID reads 0x5445_5132, and 0x0020 is the unused address
========================================  ==============================================================

The patched testbench also sends frame f35 (section 14.1) alone in the
``lone`` run, and ends the ``config`` run with one frame at a 3 ns
``clk_core`` period, at which the snapshot acknowledge returns more than one
``clk_reg`` period after its request, so a register block that does not
wait for the acknowledge reads stale counters. Both answer mutants that a
second draw of sign-off's mutant check (``--seed 2``) left alive: four of
seven survivors are now caught. Of the other three, one is equivalent (an
inverted sign bit of a constant 0 in a comparison that an even-value test
already limits), and two (the oldest-context choice of the detector when
both contexts hold a D1, and the bank hold of a phase-0 read) gave port
traces equal to the design's in all twelve runs, which is evidence, not a
proof, that no output can differ. The default draw catches 30 of 30 and 20
of 20.

The wrap at 2^32 cannot be reached in simulation and the testbench cannot
preload a counter of a gate-level netlist, so it is proved instead
(``make eco1-proof``). The proof on the patched ``teq_ctrl`` shows by
k-induction on z3 that a cycle in reset leaves the counter at 0, that a
counted stall adds 1 modulo 2^32 and that the counter holds otherwise. The
same target proves a copy whose counter saturates and fails unless that
proof fails.

The highest count in simulation is about 31,000, so bits 15 to 31 of the
snapshot bits, their copies and the read mux are never 1 in a run. A second
proof in the same target covers that path for every bit. In ``teq_ctrl``
it shows that a snapshot load copies the five fields of one cycle
(``smp_stalls``, ``cfg_ready``, ``sof_errors``, ``frames_out`` and
``frames_in``) and that the bus holds otherwise. In ``teq_regs`` it shows
that the status registers are 0 in the cycle after a register block reset
or a core reset seen through ``core_alive``, take the whole snapshot bus on
its arrival and hold otherwise, that a read of 0x001C returns the status
copy of SMP_STALLS, and that a read of ID returns 0x5445_5132. The target
also runs the proof on two faulty copies (the upper 16 bits of the status
copy cleared in ``teq_regs``, bit 31 of the snapshot field set in
``teq_ctrl``) and fails unless both fail.

The mends have tests of their own. The ``lone`` run goes on with the
``acquisition`` test (``+test=lone,acquisition``), which sends frames a00 to
a13 (``eco/cases``, made by ``eco/gen_acquisition.py`` from the reference
model) at CHANNEL 0x0F07 and DECODER 0x0403 and checks every decision beat
against the model. Frame a00 carries +31 on symbols 7,136 to 7,151, window
7's first acquisition word, and 0 elsewhere. Frames a01 to a06 put other
runs or small random samples there, and a07 to a13 put a run on the first
and second acquisition words of the other windows. The generator also
decodes each frame with one acquisition word lost and fails if that changes
no beat of a frame that is meant to show it. On the patched copy without the
mend, frame a00 fails at beat 0 (0xAAAA against 0xAAAF).

The handshakes are checked at their sources by ``teq_crossing_check``. While
a configuration toggle waits for its acknowledge, no ``clk_reg`` edge may
change ``cfg_req`` or ``cfg_bus``, in a register block reset too, except
while the core is in reset. The status copies may take ``snap_bus`` only
after ``snap_ack`` has answered the current request and before the bus is
written again. At each arrival of an acknowledge, the status registers must
then hold exactly the snapshot that the core took with it, when it came out
of reset after the request was raised, and must not change when the core
gave it in reset. The check runs in a zero-delay bench of the whole design
(``walleye_teq_crossing_tb``) at 943 and 1,400 ps, and in a unit bench of
``teq_regs``, ``teq_ctrl`` and ``teq_sync`` (``teq_crossing_tb``) in which
every bus bit and toggle has its own delay of 40 to 900 ps, at ``clk_core``
periods of 943, 1,400, 2,000 and 6,000 ps with prompt and late synchronizer
resolution. Both benches drive a register block reset 4 ns after a launch
for 20 ns, then 60 to 100 resets of either block or both at random phases,
each of at least the minimum length. The unit bench also holds every core
copy to a value that the registers held or to the reset values, and every
status copy to a snapshot that the core took, and a clear of the
configuration toggle after a core reset may come only with no transfer
waiting. One more unit run (``+request_resets``) places 1,000 core resets
one to three ``clk_core`` periods after a request reaches ``u_ctrl``, each
after a register block reset, alone or with the core, at a 1.5 ns
``clk_core`` with 900 ps on the core reset's route into ``u_regs`` and on
``snap_req``, and 40 ps on ``snap_ack`` and the buses. It fails unless some
acknowledge given in reset reaches ``u_regs`` while it still sees the core
running (89 of them at its seed). ``make eco1-units`` runs them all, and
runs four faulty copies of ``teq_regs`` (a register block reset that clears
the toggles, a status copy that does not wait for the acknowledge, a clear
that does not wait for the transfer, a status copy that ignores
``snap_valid``), each of which must break its rule. On the patched copy
without the mends, the eleven other runs all fail. On the RTL without
``snap_valid`` (run 18's layout), the new run copies a status for every one
of its acknowledges given in reset, and no other run reaches that case. Sign-off's mutant check keeps the third
fault as a survivor, because at the ports of the top-level testbench it
shows only through the timing of a late acknowledge, and the unit run is
the test that answers it.

Two runs of ``teq_crossing_tb`` (``+timed_resets``) pull the core reset 1
to 30 ps before the ``clk_core`` edge that acknowledges each of 1,000
requests, with 900 ps on the core reset's route and 40 ps on the other
wires, at 943 ps with the core reset taken one ``clk_reg`` edge late in
``u_regs`` and at 1.5 ns with first-edge resolution. At each such edge the
bench lets ``snap_valid`` take the fall after the edge at random, as
reset-net skew can, while the bus takes it before. A snapshot counts as
taken when the bus after the edge equals the core counters before it, and
every status copy must load exactly the snapshot taken for its own request.
A second bench (``teq_reset_skew_tb``) times 1,000 register block resets 1
to 30 ps before a launch edge at 943 ps and 1.5 ns, and 1,000 core resets
before a copy edge at 943 ps, with prompt and late synchronizers. Each flop
group (``cfg_req``, ``resend``, ``restart``, ``send_reset`` and each
``cfg_bus`` bit, or ``cfg_ack``, ``cfg_seen``, ``cfg_ready`` and each shadow
bit) takes the fall on either side at random. Every core copy must equal
the bus sent with the toggle that it answers, whole old or whole new where
the launch crossed the fall, and ``cfg_ready`` may be high only on a whole
copy. Each run fails unless it times 9 in 10 resets into the window and
splits at least a quarter of the edges. ``make eco1-units`` also runs a
``teq_ctrl`` that holds its bus in reset, which copies a stale bus 488
times in 1,000 at 943 ps (144 at 1.5 ns), and a ``teq_regs`` that loads
``cfg_bus`` only at a launch, which sends 331 torn configurations in 1,000.
Each must fail its run.

A proof covers both handshakes at any clock ratio (``make eco1-handshake``
on ``eco/proof/handshake.sby``). It joins the two reset synchronizers,
``u_regs`` and ``u_ctrl`` with zero-delay crossing wires, and leaves both
clocks, both reset pins and every other input free, so either clock can stop
for any number of steps. The only assumptions are a power-on with both
resets low and the minimum reset length of the Interface Specification,
section 6.2, taken as at least three edges of each clock, in either order,
while a pin is low. PDR proves the properties below.

==================  ==============================================================
Property            Statement
==================  ==============================================================
``copy_settled``    a configuration copy takes a bus that has not changed for two
                    ``clk_core`` edges
``copy_whole``      the copied bus was launched whole and answers the latest launch
``snap_settled``    a status copy takes a snapshot bus and ``snap_valid`` that have
                    not changed for the two ``clk_reg`` edges before it, the
                    edge that samples ``snap_valid`` included
``snap_fresh``      that snapshot answers the current request, and out of both
                    resets the status registers change at no edge that answers
                    no snapshot
``ready_fresh``     the copy that sets ``cfg_ready`` takes a bus launched after
                    ``u_regs`` last saw the core in reset
``first_transfer``  the first launch after a register block reset carries the
                    reset values unless a write was accepted before it
``snap_same``       an arrival that answers no snapshot changes no status
                    register, and follows an acknowledge given in core reset
``snap_cleared``    after such an arrival the next ``clk_reg`` edge sees a reset
                    and clears the status registers
==================  ==============================================================

k-induction on z3 does not close, because the free clocks admit long stalls
from unreachable states. The covers reach each copy, a copy of a transfer in
flight at a register block reset, a core reset during a transfer and
overlapping resets. The target also proves six faulty copies and fails
unless each fails its properties: a launch that does not wait for the
acknowledge, a status copy that does not wait for its snapshot, a core
that writes the snapshot bus at every edge, a status copy that takes the
acknowledge before its synchronizer, a status copy that ignores
``snap_valid_sampled``, and the same copy with status registers that are
kept while the core is in reset. The patched copy without the
mends fails ``copy_settled``, ``copy_whole``, ``ready_fresh`` and
``first_transfer``. That run is not part of the target, and its traces are
in the run record of the mends. Synchronizers are ideal two-stage flops
there, and wire delays enter only as the two edges of settling, which the
unit runs above check with delays. Each reset reaches every flop at the same
instant, so a fall that two flops take on opposite sides of one edge is
left to the unit runs.

The tasks ending in ``_late`` prove the properties again with models of
late resolution (``eco/proof/teq_sync_late.sv`` and
``teq_reset_sync_late.sv``). A synchronizer bit that changed since the last
edge may keep its old first stage for one edge, each bit on its own, as long
as neither clock has made two transitions since the change, because the
aperture of a flop is taken to be shorter than half of either period. A
reset synchronizer may leave its first stage low for one edge after the
release. Every property holds there too, and ``make eco1-handshake`` runs
all the late tasks. Without ``snap_valid`` (the RTL of run 18),
``snap_fresh`` and ``snap_same`` fail late. When ``rst_core_n`` falls just
before a ``clk_reg`` edge and the next ``clk_core`` edge changes the
snapshot acknowledge, which follows the request in reset, that edge can
take the acknowledge and resolve the core reset late, and ``u_regs`` then
copied ``snap_bus`` for a request that took no snapshot. The faulty copy
that ignores ``snap_valid_sampled`` fails both tasks in the target, and
the one that also keeps its status in a core reset fails ``snap_cleared``
late. Two changes that
break the clear of a toggle left at 1 (the faulty copy of the unit runs
and a launch that ignores the clear) pass every property of the proof, ideal
and late, so the unit runs remain the test for them.
