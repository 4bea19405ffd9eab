=====================================
Walleye-TEQ Interface Specification
=====================================

1 Ports
=======

Walleye-TEQ has a sample input on the west edge, a decision output on the
east edge, and a register port, clocks, resets and test pins on the south
edge. The ports are listed below. Every signal is active high unless its
name ends in ``_n``.

==============  ===  =====  ===========  ==================================================
Port            Dir  Width  Clock        Function
==============  ===  =====  ===========  ==================================================
``clk_core``    in   1                   core clock, 1.06 GHz
``clk_reg``     in   1                   register clock, 200 MHz, asynchronous
``rst_core_n``  in   1      async        core reset, asserted asynchronously
``rst_reg_n``   in   1      async        register block reset, asserted asynchronously
``smp_valid``   in   1      clk_core     sample beat offered
``smp_ready``   out  1      clk_core     sample beat can be taken
``smp_sof``     in   1      clk_core     first beat of a frame
``smp_data``    in   48     clk_core     8 samples, sample ``i`` in bits ``6i+5:6i``,
                                         two's complement, ``i = 0`` first in time
``dec_valid``   out  1      clk_core     decision beat offered
``dec_ready``   in   1      clk_core     decision beat can be taken
``dec_sof``     out  1      clk_core     first beat of a frame
``dec_data``    out  16     clk_core     one 4 x 4 information tile, bit ``4r + c`` for
                                         tile row ``r`` and column ``c``
``reg_req``     in   1      clk_reg      access request, four-phase
``reg_ack``     out  1      clk_reg      access acknowledge
``reg_we``      in   1      clk_reg      1 for a write, 0 for a read
``reg_addr``    in   16     clk_reg      byte address
``reg_wdata``   in   32     clk_reg      write data
``reg_rdata``   out  32     clk_reg      read data
``scan_en``     in   1                   scan shift enable, 0 in functional mode
``test_mode``   in   1                   test mode, 0 in functional mode
``scan_in``     in   8                   scan chain inputs
``scan_out``    out  8                   scan chain outputs, tied low in the RTL
==============  ===  =====  ===========  ==================================================

2 Sample input
==============

2.1 Beats and frames
--------------------

A beat is transferred at a rising edge of ``clk_core`` at which ``smp_valid``
and ``smp_ready`` are both high. Beat ``m`` of a frame carries samples
``8m`` to ``8m+7`` (sample ``8m+i`` in bits ``6i+5:6i``). A frame is 1,024
beats, and its first beat has ``smp_sof`` high. The block counts the beats of
a frame and closes it after the 1,024th, so the source never marks the end.

Beats are handled as follows.

- A beat with ``smp_sof`` high while no frame is open starts a frame. It is
  counted in FRAMES_IN, and the frame takes the configuration in effect at
  that moment (section 5).
- A beat with ``smp_sof`` low while no frame is open is accepted and
  dropped. This includes every beat taken between a reset and the first
  frame start.
- A beat with ``smp_sof`` high inside a frame (beats 2 to 1,024) is taken as
  data and counted in SOF_ERRORS. It does not start a new frame.

2.2 Ready
---------

``smp_ready`` does not depend on ``smp_valid`` or ``smp_sof`` in the same
cycle. It is low in these cases:

- while ``rst_core_n`` is low (it falls with the pin, in the same cycle),
- after a core reset until the first configuration transfer that ends after
  it (section 6),
- while no frame is open and the next sample slot in turn is still held by
  an earlier frame, or the last word of the previous frame is still waiting
  to be written, for every beat whatever its ``smp_sof``,
- inside a frame, on the second beat of a word while all four entries of
  the write queue are full.

Each ``clk_core`` edge at which a beat is offered while ``smp_ready`` is low
is counted in SMP_STALLS (section 4.4).

The last word of a frame is written at the edge after its last beat, so
``smp_ready`` is low in the cycle after the 1,024th beat of every frame, and
a frame start follows the last beat of the frame before by two cycles or
more. At W = 8 the slot of a frame is freed when its second detector pass
reaches pass time 972 (Turbo Equalizer Specification, section 8.1), at least 213
cycles before its first decision beat is offered, and a frame start that
waits only for that slot is taken at the next edge.

Frames take the sample slots 0, 1 and 2 in turn. At W = 8 the block takes
one frame every 2,048 cycles while ``dec_ready`` is high during the output
burst of each frame. A source at exactly one beat every second cycle then
never sees ``smp_ready`` low for an offered beat in steady state, and the
three slots let a faster source send ahead for a while before
``smp_ready`` falls.

3 Decision output
=================

A beat is transferred at a rising edge of ``clk_core`` at which ``dec_valid``
and ``dec_ready`` are both high. While ``dec_valid`` is high and
``dec_ready`` low, ``dec_data`` and ``dec_sof`` hold their values. They are
meaningful only while ``dec_valid`` is high, and only ``dec_valid`` falls
with ``rst_core_n``. ``dec_valid`` does not depend on ``dec_ready`` in the
same cycle.

Each frame leaves as 900 beats in the order of its first beat's acceptance.
Beat ``30b + a`` carries information tile ``(a, b)`` (rows ``4a`` to
``4a+3``, columns ``4b`` to ``4b+3``), with bit ``4r + c`` the decision of row
``4a + r``, column ``4b + c``. ``dec_sof`` is high on beat 0 only. The core
counter behind FRAMES_OUT counts a frame one cycle after the handshake of
its 900th beat.

``dec_valid`` can fall between beats of a frame, because C delivers 30 beats
per 32 cycles. The rate of 2,048 cycles per frame needs ``dec_ready`` high
during this burst of 900 beats in about 1,020 cycles. ``dec_ready`` may be
low at any time, and holding it low never drops or corrupts a beat. It
stalls C and then the sample input. With ``dec_ready`` low from idle, the
block takes five frames at W = 8 and then holds ``smp_ready`` low. When
``dec_ready`` falls later, let frame k be the first whose C stops. The block
then takes frames up to k + 4, or up to k + 3 when C of frame k has read at
least four column stripes and the first detector pass of frame k + 2
started right after that of frame k + 1.

A lone frame's last decision beat leaves 3,586 to 3,617 cycles after its
last sample beat, with ``dec_ready`` high during its burst. The figure moves
only with the phase of the last sample beat against the 32-cycle sub-window
counter, which starts with the core's reset: the last decision beat leaves
at an edge n with n mod 32 = 1, where n counts the ``clk_core`` edges from
the first one after ``rst_core_n`` rises (n mod 32 = 2 when the rise meets
the synchronizer's resolution window). A hold of ``dec_ready`` during the burst
delays the last beat by at most its own length.

4 Register port
===============

4.1 Protocol
------------

The register port is synchronous to ``clk_reg`` and uses a four-phase
handshake:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high.
2. At the first ``clk_reg`` edge that samples ``reg_req`` high while
   ``reg_ack`` is low, the block performs the access and raises
   ``reg_ack``. A write updates the register at that edge. A read loads
   ``reg_rdata`` at that edge, and ``reg_rdata`` holds the value until the
   next read or a register block reset.
3. The host drops ``reg_req``.
4. At the first edge that samples ``reg_req`` low, the block drops
   ``reg_ack``. The host raises the next request only after it sees
   ``reg_ack`` low.

The timing of one access by a host that is synchronous to ``clk_reg`` is
given below. The host drives its outputs after an edge and samples
``reg_ack`` at an edge, and the port's inputs and outputs each have 2.25 ns
of the 5 ns period outside the block.

=====  =================  ======================  ==========================================
Edge   ``reg_req`` seen   ``reg_ack`` after edge  Event
=====  =================  ======================  ==========================================
E0     1                  1                       access performed (register written or
                                                  ``reg_rdata`` loaded)
E1     1                  1                       host sees ``reg_ack`` high, drops
                                                  ``reg_req`` after the edge
E2     0                  0
E3     0                  0                       host sees ``reg_ack`` low, may raise the
                                                  next request after the edge
E4     1                  1                       next access performed
=====  =================  ======================  ==========================================

An access therefore takes four ``clk_reg`` periods with such a host. A host
that answers within the same period can complete one every two periods.

4.2 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses. Any other
address, including an unaligned one, reads 0 and ignores writes. Writes to
read-only registers are ignored, and unused bits read 0. The map is given
below.

=========  ============  ======  ===========================================  ===============
Address    Name          Access  Fields                                       Reset
=========  ============  ======  ===========================================  ===============
0x0000     ID            RO      bits 31:0 identifier                         0x5445_5132
0x0004     CHANNEL       RW      bits 3:0 LEVEL (unsigned), bits 12:8 H1      0x0000_0606
                                 (two's complement, units of 1/16)
0x0008     DECODER       RW      bits 1:0 ALPHA, bits 11:8 BETA               0x0000_0601
0x000C     FRAMES_IN     RO      frames started (frame-start beats            0
                                 accepted), wraps at 2^32
0x0010     FRAMES_OUT    RO      frames whose 900th decision beat was         0
                                 transferred, wraps at 2^32
0x0014     SOF_ERRORS    RO      beats with ``smp_sof`` high inside a         0
                                 frame, wraps at 2^32
0x0018     STATUS        RO      bit 0 core out of reset and configured,      0
                                 bit 1 frame in flight
0x001C     SMP_STALLS    RO      ``clk_core`` cycles with a sample beat       0
                                 offered and not taken, wraps at 2^32
=========  ============  ======  ===========================================  ===============

This map is that of release 1.1. On release 1.0, ID reads 0x5445_5131 and
0x001C is an unused address that reads 0.

LEVEL and H1 are used by the detector passes D1 and D2, and ALPHA and BETA by
the row half-iteration R. Their meaning is given in the Walleye-TEQ
Turbo Equalizer Specification, sections 3 and 4.

STATUS bit 1 is high when FRAMES_IN and FRAMES_OUT of the same snapshot
differ, which is the case while a frame is in flight. STATUS bit 0 rises with
the first snapshot taken after the core has loaded its first configuration
after a core reset. Section 4.3 gives when the counters and STATUS read 0
after each reset.

4.3 Status snapshots
--------------------

FRAMES_IN, FRAMES_OUT, SOF_ERRORS, SMP_STALLS and STATUS are copies of core counters
that cross to ``clk_reg`` as one snapshot in a continuous handshake, about
one snapshot every three ``clk_reg`` periods. A read returns the latest
snapshot. Once both resets have been released for 8 ``clk_reg`` periods, that
snapshot is never older than 8 ``clk_reg`` periods at the read edge, so a
read at least 8 periods after a counter changed returns the new count. When
the synchronizers resolve one edge late, these figures are 12 periods after
the release and 10 periods of age. The
four counters and STATUS of one snapshot are consistent with each other,
but two reads may see two snapshots.

The register block sees a core reset through a two-stage synchronizer.
STATUS bit 0 reads 0 from the third ``clk_reg`` edge after ``rst_core_n``
falls, and the counters and STATUS bit 1 read 0 from the fourth. Each takes
one edge more when the fall meets the first edge inside the synchronizer's
resolution window, and a read before then returns the values from before
the reset. They read 0 until the first snapshot taken after the core has
left reset, which holds the counts since the reset.

A register block reset clears the copies but not the core counters. After
``rst_reg_n`` the counters and STATUS read 0 until the first snapshot after
the release, which arrives about six ``clk_reg`` edges after it (nine when
the synchronizers resolve late) and returns the counts that the core kept
through the reset.

4.4 Sample stall count
----------------------

SMP_STALLS counts the rising edges of ``clk_core`` at which ``smp_valid`` is
high and ``smp_ready`` is low, one for each edge, whatever ``smp_sof`` and
``smp_data`` carry and whether or not a frame is open. A source that holds a
beat for n edges before it is taken adds n to the count, and a source that
withdraws a beat still adds the edges that it was offered for.

The core counter is cleared while the core is in reset. Edges while
``rst_core_n`` is low and the first two edges after it rises are not
counted, although ``smp_ready`` is low at them. Counting starts with the
third ``clk_core`` edge after the rise (the fourth when the rise meets an
edge inside the synchronizer's resolution window). The edges after that on
which ``smp_ready`` waits for the first configuration transfer (section 6.3)
are counted when a beat is offered. A register block reset leaves the core
counter running.

The count of a stall is in the core counter from the next ``clk_core`` edge
after the edge that it counts, and it reaches the register block with the next snapshot by the
rules of section 4.3. With a source at one beat every second cycle and
``dec_ready`` high, SMP_STALLS does not change in steady state
(section 2.2).

5 Configuration
===============

5.1 Per-frame configuration
---------------------------

The configuration is LEVEL, H1, ALPHA and BETA. The registers are held in
the ``clk_reg`` domain, and their values reach the core as one 15-bit word
through a toggle handshake. Every transfer carries all four fields, so a
frame never sees part of a register. When a frame's first beat is accepted,
the core copies its current configuration into that frame's own copy, and
every pass of the frame uses that copy. A frame therefore never mixes two
configurations, whatever is written while it is in flight.

5.2 When a write takes effect
-----------------------------

A write is in effect for every frame whose first beat is accepted at least
12 ``clk_reg`` periods after the write's ``reg_ack`` rose. It is never in
effect for a frame whose first beat was accepted before the write's
``reg_req`` rose. For a frame accepted between these two times the order is
free, and the frame uses either the earlier or the later value of each
register as a whole. A frame never uses an older value of a register than an
earlier frame used.

A single write with no transfer pending reaches the core in about 2
``clk_reg`` periods. The worst case, in which the write waits for a transfer
that has just started, is about 5 periods, and the figure of 12 leaves room
for synchronizer resolution.

Reading a register returns the value held in the ``clk_reg`` domain, so a
read after a write returns the new value at once and does not show that the
core has it.

6 Resets
========

6.1 Effect of each reset
------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The effect of each reset alone is given
below.

==============  ===============================================  ===============================================
Reset           While asserted                                   After release
==============  ===============================================  ===============================================
``rst_core_n``  The core's control flops are cleared at every    ``smp_ready`` stays low until the first
                ``clk_core`` edge. Frames in flight are lost,    configuration transfer that ends after the
                ``smp_ready`` and ``dec_valid`` fall with the    reset. The register block always sends one
                pin. The register block keeps its registers      when it sees the core come out of reset,
                and accepts accesses, and the counters and       once it is out of reset itself. The core then
                STATUS read 0 after a few ``clk_reg`` edges      uses the register values.
                (section 4.3).
``rst_reg_n``   The register block is cleared, ``reg_ack``       The register block sends the whole
                falls with the pin and ``reg_rdata`` reads 0     configuration with the reset values, and then
                from the first ``clk_reg`` edge. The core        any write made since, within 12 ``clk_reg``
                keeps running with its current configuration     periods. Frames in flight keep their own
                and counters, and frames in flight keep their    copies. The counters read 0 until the first
                own copies.                                      snapshot after the release (section 4.3).
==============  ===============================================  ===============================================

6.2 Minimum length
------------------

Each reset must be held low for at least 3 ``clk_reg`` periods plus 3
``clk_core`` periods, with both clocks running during it and for 8
``clk_reg`` periods after it. The ``clk_reg`` part lets the register block
see a core reset through its two-stage synchronizer with a full period to
spare, and lets its own reset synchronizer and flops clear. The ``clk_core``
part clears the core synchronizer and gives every core flop a reset edge.

==============  ==================================  ======================
Reset           Minimum low time                    At functional clocks
==============  ==================================  ======================
``rst_core_n``  3 clk_reg periods + 3 clk_core      17.8 ns
                periods
``rst_reg_n``   3 clk_reg periods + 3 clk_core      17.8 ns
                periods
==============  ==================================  ======================

At power-on both resets must be low together for at least the minimum
length. The two resets may be asserted together, in either order and with
any overlap. The result after both releases is the same as a power-on reset.

6.3 First access after a reset
------------------------------

The outcome of an access in the first cycle after each reset ends is given
below. A reset ends when its pin rises.

==============  ============================================================================
Reset           First access
==============  ============================================================================
``rst_core_n``  A sample beat offered at once waits with ``smp_ready`` low. It is taken
                once the configuration has arrived, within 30 ns of the release when the
                register block has been out of reset for 8 ``clk_reg`` periods. When the
                synchronizers resolve one edge late, it is taken within 41 ns, or within
                56 ns when a configuration register was written or ``rst_reg_n`` was
                released in the 8 ``clk_reg`` periods before ``rst_core_n`` fell or while
                it was low. The beat is then handled by the rules of section 2.1 (dropped
                unless it is a frame start). ``dec_valid`` stays low until a frame has
                been decoded. A register access is performed normally, and the counters
                read 0.
``rst_reg_n``   A request raised at once is performed at the third ``clk_reg`` edge after
                the release (the fourth when the release falls inside the synchronizer's
                recovery window), and ``reg_ack`` rises after that edge. The first
                transfer after the reset, launched at that same edge, carries the reset
                values, and a write at that edge follows it by the rule of section 5.2.
==============  ============================================================================

7 Requests that meet
====================

The table below lists every place where two requests can meet on one
address or resource, and the outcome.

=======================================  ===================================================================
Case                                     Outcome
=======================================  ===================================================================
Register write and a frame start         Section 5.2. Within the window between the write's ``reg_req``
                                         and 12 ``clk_reg`` periods after its ``reg_ack``, the order is
                                         free.
Write while a transfer is in flight      The write completes in the register block at once. Its value
                                         goes with the next transfer, within the bound of section 5.2.
Two writes to one register back to back  The last value reaches the core. An earlier value may never reach
                                         it, and a frame started between the two may use either.
Writes to CHANNEL and DECODER back to    Each frame uses whole register values. A frame started between
back                                     the two transfers may use the new CHANNEL with the old DECODER.
Read of a counter while it changes       Returns a snapshot value (section 4.3), never a mix of two
                                         counts.
Read just after a write                  Returns the written value (section 5.2).
Access while ``rst_core_n`` is low       Performed normally. Writes take effect in the core after its
                                         reset, and counters and STATUS read 0 (section 4.3).
``rst_reg_n`` during an access           ``reg_ack`` falls with the pin and the access is lost. A write
                                         that was acknowledged is undone in the register block, but its
                                         transfer may already be on its way, so a frame started before the
                                         reset values arrive may use it (see ``rst_reg_n`` while frames
                                         flow). A host that keeps ``reg_req`` high sees it performed again
                                         after the reset (section 6.3).
``rst_reg_n`` during a configuration     The core completes any copy it has started with the bus value,
transfer                                 which does not change under it. It then receives the reset values.
``rst_core_n`` during a configuration    The core drops the transfer without a copy. The register block
transfer                                 sends the whole configuration again once it sees the core out of
                                         reset, and ``smp_ready`` waits for it.
``rst_core_n`` during a sample beat      ``smp_ready`` falls with the pin and the beat is not taken. The
                                         frame being received is lost, and beats are dropped until the
                                         next frame start.
``rst_core_n`` during the decision       ``dec_valid`` falls with the pin. The frame on the port is cut
output                                   short, and the next beat to leave is the first beat of a new
                                         frame, with ``dec_sof`` high.
``rst_reg_n`` while frames flow          Frames in flight are not affected. A frame started between the
                                         assertion and 12 ``clk_reg`` periods after the release uses
                                         either the earlier configuration or the reset values, and the
                                         order is free.
Both resets, in either order and with    As a power-on reset once both are released. ``smp_ready`` rises
any overlap                              when the register block is out of reset and its first transfer
                                         has reached the core.
``rst_core_n`` during a counter          The snapshot in flight is dropped. The first snapshot after the
snapshot                                 reset holds the counts since the reset (section 4.3).
``rst_reg_n`` during a counter           The snapshot in flight is dropped. The counters read 0 until the
snapshot                                 first snapshot after the release, which holds the counts that the
                                         core kept (section 4.3).
``smp_sof`` inside a frame               Taken as data and counted in SOF_ERRORS (section 2.1).
Frame start while no sample slot is      ``smp_ready`` stays low until a slot is released, and the beat is
free                                     then taken.
Last beat of a frame and the next        ``smp_ready`` is low in the cycle after the last beat, so the
frame start                              frame start is taken two cycles after it at the earliest
                                         (section 2.2).
Frame start and a counter snapshot       FRAMES_IN and SOF_ERRORS hold the count of a beat from the next
                                         ``clk_core`` edge after the edge that takes it, as SMP_STALLS does
                                         (section 4.4). FRAMES_IN counts the frame in the first snapshot
                                         taken after that, and the order between the two is free.
Stalled beat and a counter snapshot      SMP_STALLS counts the edge in the first snapshot taken after it
                                         is in the core counter (section 4.4), and the order between the
                                         two is free.
Frame start in the cycle the core        The frame takes the configuration that the core holds after the
loads a new configuration                edge that accepts its first beat, so a load on that same edge is
                                         included. This case lies inside the free window of section 5.2.
Two owners on one extrinsic bank         Cannot occur. Each bank cycle belongs to one owner by a fixed
                                         table (Turbo Equalizer Specification, section 7).
Next frame's input and the backward      The input cannot reach a word before the tail has read it, with
tail of D2 in one sample slot            15 cycles to spare (Turbo Equalizer Specification, section 8.3).
D1 of a frame and C of the frame two     D1 never writes a column stripe that C has not yet read. The
earlier in one extrinsic slot            detector is held in whole 32-cycle slots instead (Turbo Equalizer
                                         Specification, section 8.2).
=======================================  ===================================================================
