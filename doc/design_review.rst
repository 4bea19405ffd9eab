=========================
Walleye-TEQ Design Review
=========================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each fault below was shown
with a concrete failing case and confirmed against the plan, and the plan
was changed as stated. The findings are listed below with the test or run
that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With even cycles for the detector and odd cycles for the decoder, two
       decoder lanes in R needed 6 bank accesses per cycle against 4. C and
       R of consecutive frames overlapped at 5.1 accesses per cycle, which
       pushed D1 back by about 100 cycles per pair. Two C lanes made 32
       decided bits per cycle for a 16-bit port.
     - serious
     - An eight-cycle bank table gives the detector phases 0, 3 and 6 and
       the decoder the rest. C is limited to the port rate. The pair
       timeline with its deadlines is part of the specification. As built,
       see DR-13 and DR-14.
     - Bank assertions in the RTL on every run. The workload run measures
       the frame time against 2,048 cycles.
   * - DR-2
     - Column-major output of the information bits completed column 0 only
       at tile 30, with 360 bits of columns 1 to 3 waiting, so two lanes
       needed about 840 bits of reorder store, or 30 reads per column
       without one.
     - serious
     - Decisions leave as information tiles, one per beat, column stripe by
       column stripe. No reorder store is needed.
     - The workload run compares every beat with the model in port order.
   * - DR-3
     - At one beat every second cycle a sample slot was held from its first
       beat to the end of D2, 6,144 cycles plus a backward tail against 3 x
       2,048. ``smp_ready`` fell every pair and the loss grew by about 40
       cycles per pair.
     - serious
     - A sample slot is released when the forward recursion of D2 ends. The
       later reads touch only the last two words of each segment.
     - The half_rate run checks that ``smp_ready`` is never low for an
       offered beat in steady state and measures the frame time.
   * - DR-4
     - With row-major bits in a tile, symbols 0 and 1 both fell in row 0, and
       a two-symbol error event put two errors into one row codeword, which
       extended Hamming only detects.
     - minor
     - Symbol ``s`` carries row ``s mod 4`` and columns ``2 floor(s/4)`` and
       ``2 floor(s/4) + 1``.
     - Model unit test that any four consecutive symbols fall on four rows.
   * - DR-5
     - 8,192/W symbols is not whole for W = 6, 7, 9 or 10. At W = 9 or 10 a
       pass is shorter than C's 900 output beats, so 16,384/W cycles per
       frame cannot be met.
     - moderate
     - Segments are whole sub-windows split as evenly as possible.
       ``WINDOWS`` is 6 to 8, and W = 6 or 7 needs its own bank function
       and table.
     - Synthesis elaborates at W = 6, 7 and 8. The testbench runs at W = 8.
   * - DR-6
     - After reset the FFE sends one frame and stops. D1 of a second frame
       waited for samples that never came and D2 of the first waited behind
       it, so the frame never left. Window 0's forward acquisition read an
       unwritten slot and every decision went unknown in four-state
       simulation.
     - serious
     - Each frame is a closed trellis. When the next frame is not complete,
       D2 runs as soon as R is done and pairing restarts.
     - The lone run (one frame then idle, and a burst of three
       frames, every beat checked). The four-state Icarus run after reset.
   * - DR-7
     - A configuration bus sampled at frame start could change on a
       ``clk_reg`` edge during the capture and tear. Frames in flight ran D1
       with the old H1 and D2 with the new one. After ``rst_core_n`` alone,
       the reload depended on the number of writes made.
     - serious
     - A toggle handshake copies the bus into a core shadow and holds the
       bus until acknowledged. Each frame start takes its own copy. The
       register block sends the whole configuration after either reset.
     - The config, core_reset and reg_reset runs,
       each frame checked with the configuration it started under.
   * - DR-8
     - ``smp_ready`` from a synchronous-reset scan flop stayed high for the
       edge after ``rst_core_n`` fell, so the FFE retired a beat that the
       block dropped. ``dec_valid`` and ``reg_ack`` did the same.
     - serious
     - Reset synchronizer outputs are cleared asynchronously by non-scan
       flops and gate ``smp_ready``, ``dec_valid`` and ``reg_ack``.
     - Port assertions on every run. The reset_min runs assert the resets
       at every phase of a transfer.
   * - DR-9
     - The unit budgets summed to 49,700 cells with the crossbars at 4,000,
       while 1,360 switched bits need at least 5,400. About 8,000 hold
       buffers at the 1,644 SRAM inputs had no room in the floorplan.
     - moderate
     - The crossbar budget is 5,500 and the total about 51,000 cells. The
       channels at the SRAM pin edges keep room for the hold buffers, and
       the 52% utilization is taken on the synthesized netlist.
     - Cell count per unit of the flow synthesis (as built, see DR-16).
       Hold buffer counts of the routed runs.
   * - DR-10
     - The fakerams have typical-only views and signoff derates them by
       10%. A flow that repairs at 5% left about 11 ps unrepaired on every
       SRAM read path and failed the signoff SDC check.
     - moderate
     - The SDC derates the fakerams by 10%, and SRAM read paths are
       budgeted at 240 ps clock-to-output.
     - Early signoff in CI (SDC check), and the slow-corner slack after
       placement.
   * - DR-11
     - The plan put the 256x128 pins on a short edge. They are on M4 along
       the 84 um west long edge, and the first reading had them face the
       other macro of a column.
     - minor
     - The macros stand upright, face a channel, are mirrored where the
       channel is to the east, and are never rotated.
     - CI floorplan check of macro orientation and pin-edge facing.

2 Changes and checks after the review
=====================================

The implementation changed the architecture in the places listed below.
These changes were made after the review, and each row gives the fault it
answers and its test. Rows DR-13 and DR-14 are the subject of DR-1 as
built. DR-12 and DR-15 are fixed. DR-15 is a check of DR-3 against the
implementation rather than a change. DR-16 is open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Changed after the review. The plan released an extrinsic slot per
       column stripe as C read it, but D1 could not stall, so with
       ``dec_ready`` held low C fell behind and D1 of the frame two later
       overwrote stripes that C had not read. The first control freed the
       whole slot when C was done. C then ended 2,133 cycles after its D2
       started, against 2,048 to the next D1 into that slot, and frames
       back to back ran at 2,096 cycles per frame.
     - serious
     - Fixed. C releases the slot stripe by stripe, and D1 starts once C
       of the frame two earlier has started and released four stripes. A
       D1 that would write a stripe beyond the released count holds the
       detector in whole 32-cycle slots (Turbo Equalizer Specification,
       section 8.2). The workload run measures 2,048 cycles per frame.
     - The workload run (frame time). The backpressure runs, which hold
       the detector 80 to 96 times for up to 4,224 to 5,920 cycles with
       every beat bit-exact. The slow-release run of the detector unit
       bench.
   * - DR-13
     - Changed after the review. In the plan a decoder stage read one or
       two tiles per access and kept a tile of prefetch, so freedom from
       bank conflicts between two decoder stages rested on their relative
       timing rather than on the table. No failing case was worked out for
       it.
     - moderate
     - A decoder access reads or writes a group of eight tiles of a stripe
       in eight banks in one cycle, in a phase that belongs to one stage.
       The bank function puts every group in eight different banks.
     - Bank assertions in the RTL on every run, and the workload run.
   * - DR-14
     - Changed after the review. With C on both lanes and R on one, R of a
       frame could start only after C of the previous frame had freed a
       lane, so back-pressure on the output delayed R and then D2.
     - moderate
     - C runs on lane 0 and R on lane 1, each in its own table phases, so
       C and R of different frames overlap and R follows D1 alone.
     - The workload and backpressure runs.
   * - DR-15
     - Found when DR-3 was checked against the implementation. The forward
       recursion starts 43 cycles into a pass, after the forward
       acquisition, so D2 released its sample slot 1,069 cycles after it
       started instead of 1,024. A source at exactly one beat every second
       cycle then completed the second frame of the next pair about 45
       cycles after its D1 was due, and got about 2,080 cycles per frame.
     - serious
     - Fixed. At W = 8 the slot is released at pass time 972, which keeps
       15 cycles between the last read of every word and the earliest
       input write to it. The input write queue has four entries and
       writes in any order (Turbo Equalizer Specification, section 8.3).
     - The half_rate run, which measures 2,048.0 cycles per frame with
       ``smp_ready`` never low for an offered beat in steady state.
   * - DR-16
     - Found in the flow synthesis. The plan's unit budgets add up to
       about 51,000 cells. The synthesized netlist at W = 8 has 159,345
       cells (7,030 buffers, 19,626 flops), and sign-off counts 152,313
       logic cells against its ceiling of 150,000. The detector alone is
       124,033 cells and the product decoder 36,511.
     - serious
     - Open. The budgets were about a third of what the specified
       algorithm needs when mapped for delay in ASAP7 at 943 ps, and no
       cut is possible without cutting function. ``WINDOWS`` stays at 8,
       because the throughput goal and the bank function both need it
       (Turbo Equalizer Specification, section 5.2).
     - The size check of sign-off, pending.
   * - DR-17
     - Changed in the implementation. A full select per bank made the two
       crossbars 20,968 cells in the flow recipe.
     - minor
     - Each crossbar is fixed wiring of every window to a slot and a
       common three-level rotator, 13,271 cells. It relies on the lockstep
       of the windows, so at W = 6 and 7 requests go to wrong banks and
       only W = 8 is functional.
     - The crossbar unit bench and the bank assertions in the RTL on every
       run.
   * - DR-18
     - Changed in the implementation. The FRAMES_OUT counter sat on the
       ``dec_ready`` input path with -55 ps of synthesis slack.
     - minor
     - The packer registers its frame-out pulse, so the counter moves one
       cycle after the last beat's handshake.
     - The packer unit bench and the FRAMES_OUT reads of the top-level
       runs.

3 Second review of the plan
===========================

A second reading of the plan against the requirements gave the five cases
below. Each was worked through the plan and then checked against the design
as built, with the test named in the last column. Where the design already
differed from the plan, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - With one configuration copy per sample slot, frame n + 3 takes the
       slot of frame n when the forward recursion of D2(n) ends. Its
       ``smp_sof`` then replaces the copy while the backward tail of D2(n)
       still runs, so a change of h1 made before frame n + 3 starts
       reaches the last sub-windows of frame n.
     - serious
     - Already handled. The detector copies a pass's level and h1 into one
       of its two pass contexts at the pass start, and the tail of a pass
       keeps its own context while the next pass runs. R reads its
       frame's copy before D2 of that frame starts, while the slot is
       still held, and C uses no configuration.
     - The config_race run, which writes a very different configuration
       just before each frame start that reuses a slot and checks every
       beat against the model.
   * - DR-20
     - A source at exactly one beat every second cycle fills a slot in
       2,048 cycles. With the slot released when the forward recursion
       of D2 ends, the frame that reuses it is complete only as D1 of the
       frame before it ends, so any latency breaks the pairing and costs
       about 120 cycles per frame.
     - serious
     - Already handled by DR-15. The slot is released at pass time 972,
       ahead of the end of the forward recursion.
     - The half_rate run.
   * - DR-21
     - After ``rst_core_n`` alone the core copied a configuration transfer
       that was launched before the reset, and raised ``smp_ready`` on
       it. A write made during the core reset then reached the core only
       with the next transfer, and a frame start offered at once was
       equalized with the earlier configuration.
     - serious
     - Fixed. During a core reset the core's acknowledge toggle follows
       the request toggle, so a transfer in flight is dropped without a
       copy. The first copy after the reset is the one that the register
       block sends once it sees the core out of reset, and ``smp_ready``
       waits for it (Walleye-TEQ Interface Specification, section 6.1).
     - The core_reset_write run, with a write during the reset and with a
       transfer in flight at the reset. It fails on the design before
       the fix.
   * - DR-22
     - In the plan a decoder stage read one or two tiles a cycle from any
       decoder phase, so C and R could meet on one bank for eight cycles
       after a ``dec_ready`` stall, and a single-port bank served only
       one of them.
     - serious
     - Already handled by DR-13. Each decoder access belongs to one table
       phase (C decision read, R decision read, C output read, R
       write-back, R output read) and reads or writes eight banks at
       once, so no two stages meet in one cycle however they are stalled.
     - Bank assertions in the RTL on every run, and the backpressure runs.
   * - DR-23
     - In the plan the forward acquisition of D2 read a-priori values in
       the 32 cycles before the pass, in phases that the table gave to
       another pass, and the last backward reads of D2 fell after the
       pass into a phase that D1's table gave to the decoder.
     - serious
     - Already handled. Both acquisitions use channel metrics only
       (Turbo Equalizer Specification, section 3.6), and the detector owns
       phases 0, 3 and 6 in every pass, D1 included, so a tail that runs
       into the next pass keeps its phases.
     - Bank assertions in the RTL on every run, and the backpressure runs.

2 Review of the release 1.1 ECO plan
====================================

The plan of the release 1.1 ECO (Walleye-TEQ Turbo Equalizer
Specification, section 15) was reviewed before any flow work on it by a
reviewer who had no part in it and who had only the requirements and that
section. The findings are listed
below with the change made and the test or run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The bound on ``cells_added`` (900) was below its own basis (97
       registers, 556 cone cells and up to 250 buffers make 903), and the
       basis counted about 200 hold endpoints where there are 229 to 323:
       129 D pins, 97 scan inputs of new flops and up to 97 scan inputs of
       existing flops relinked to them.
     - moderate
     - The bound is 1,150: the cells of the patch's synthesis plus 1.5
       delay buffers, the ratio of run 5's hold ECO, for each of 323
       endpoints.
     - Goal ``cells_added`` of the ECO's sign-off.
   * - ECO-2
     - The timing pass was release 1.0's, which sizes cells for setup and
       slew. A wider cell of release 1.0 would push a fixed neighbour, so
       either a start cell moves or the placement is illegal, while the
       basis of ``cells_moved`` = 0 covered only the first pass.
     - moderate
     - The ECO has its own timing pass (``flow/eco1_timing.tcl``), in which
       every cell of release 1.0 is ``dont_touch`` during slew and setup
       repair and the pass stops if one changed. Hold buffers go in front
       of pins and are legalized with start cells fixed.
     - Goal ``cells_moved`` and the ``placement`` item of ``[frozen]`` in
       the ECO's sign-off.
   * - ECO-3
     - The ``nets_rerouted`` bound (27,000) came from 30 nets per new cell
       of a hold ECO, did not cover the plan's own cell count, and did not
       say whether it counts one pass or both.
     - minor
     - The bound is 35,000, 30 nets for each of up to 1,150 cells, and
       covers both passes, since sign-off compares the final layout with
       release 1.0's.
     - Goal ``nets_rerouted`` of the ECO's sign-off.
   * - ECO-4
     - New cells started at the mean of their connections. ``smp_stall``
       connects only to new nets, so it would settle between the
       ``smp_valid`` pin and the counter, away from the other port
       registers, on the clock net of some register of ``u_sbuf``, and the
       counter's only anchor of release 1.0 was the core reset net, whose
       driver can be far away.
     - moderate
     - Each new register is placed at its SOF_ERRORS twin
       (``u_sbuf.smp_stall`` at ``u_sbuf.sof_error``, a register of
       ``smp_valid`` in the packer channel) and takes the twin's clock net.
       Only new gates are placed by the mean, and nets of release 1.0 with
       more than 32 loads are no anchor.
     - The port register spread of the ECO's sign-off (clocks item) at SS
       against 47.2 ps. The ECO's log lists each register's clock net.
   * - ECO-5
     - Cones copied from the synthesized netlist load the ``reg_addr`` and
       ``smp_valid`` port nets directly, while in the layout the net that
       keeps the port's name runs from the pin to its input buffer, so the
       new gates would hang on the pins. Reused internal nets take new
       loads at the driver side of their repair buffers.
     - moderate
     - A port signal is taken after its input buffer. Reused internal nets
       keep the new loads at the driver side, and the timing pass repairs
       their slew and capacitance.
     - The ECO's sign-off (pins and ports in ``[frozen]``, electrical) and
       the views' timing models against release 1.0's.
   * - ECO-6
     - Release 1.0's synthesis kept one register of a set of equal
       registers and the patched synthesis keeps another (12 detector
       registers), so an equivalence that matches by name would leave
       their cones unproven.
     - moderate
     - No change. Sign-off's equivalence pairs renamed and merged
       registers itself, and its rtl check compares the layout with the
       patched RTL, which holds both registers.
     - The equiv and rtl items of the ECO's sign-off.
   * - ECO-7
     - At most two new sinks per clock net needed 16 leaf nets for the 32
       new ``clk_reg`` registers, which the ``clk_reg`` tree of about 170
       flops may not have.
     - moderate
     - A clock net takes at most four new sinks, and a register past that
       takes the nearest net of its module on the same clock with room.
       The ECO's log lists the new sinks per net.
     - Clock-pin slew of the ECO's sign-off and ``make check-clock-slew``
       at SS, TT and FF.
   * - ECO-8
     - The plan named no testbench cases for the change.
     - minor
     - The patched testbench (``eco/tb.patch``) checks the stall count in
       every run, and ``make eco1-proof`` proves the wrap (section 15.8 of
       the specification).
     - The bench, coverage and mutant items of the ECO's sign-off.

The reviewer's open questions were settled from the design. The crossing
constraints of section 9.2 are set by clock, so they cover the new bits.
The final database holds filler cells, which every ECO pass removes before
placing and puts back after routing, and the dead-logic removal keeps
registers, clock gates, macros and physical cells.
