// ----------------------------------------------------------------------------
// handshake.sv    Configuration and snapshot crossing proof
// ----------------------------------------------------------------------------

// ============================================================================
// Reset length
// ============================================================================

// Counts the clock edges of one low phase of a reset pin, in both orders. An
// edge in the step at which the pin falls or rises is not counted.
module handshake_reset_length (
  input  logic pin_n,
  input  logic pin_n_before,
  input  logic core_edge,
  input  logic reg_edge,
  output logic complete
);

  logic       low;
  logic [1:0] core_count;
  logic [1:0] reg_after_core;
  logic [1:0] reg_count;
  logic [1:0] core_after_reg;
  logic [1:0] core_count_next;
  logic [1:0] reg_after_core_next;
  logic [1:0] reg_count_next;
  logic [1:0] core_after_reg_next;

  function automatic logic [1:0] advance (logic [1:0] count, logic seen);
    return (seen && count != 2'd3) ? count + 2'd1 : count;
  endfunction

  assign low = ~pin_n & ~pin_n_before;

  always_comb begin
    core_count_next     = 2'd0;
    reg_after_core_next = 2'd0;
    reg_count_next      = 2'd0;
    core_after_reg_next = 2'd0;
    if (low) begin
      core_count_next     = advance(core_count, core_edge);
      reg_after_core_next = advance(reg_after_core, reg_edge && core_count == 2'd3);
      reg_count_next      = advance(reg_count, reg_edge);
      core_after_reg_next = advance(core_after_reg, core_edge && reg_count == 2'd3);
    end
  end

  handshake_step u_core_count     [1:0] (.d(core_count_next),     .q(core_count));
  handshake_step u_reg_after_core [1:0] (.d(reg_after_core_next), .q(reg_after_core));
  handshake_step u_reg_count      [1:0] (.d(reg_count_next),      .q(reg_count));
  handshake_step u_core_after_reg [1:0] (.d(core_after_reg_next), .q(core_after_reg));

  assign complete = &{core_count, reg_after_core, reg_count, core_after_reg};

endmodule

// ============================================================================
// Crossings of u_regs and u_ctrl
// ============================================================================

// CHECK selects the properties that are asserted. 0 asserts the first six,
// and 1 to 8 assert one alone. Properties 7 and 8 are left out of 0,
// because property 4 already excludes the copies that they check.
module handshake #(
  parameter int CHECK = 0
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,

  // core frame inputs
  input  logic        in_sof,
  input  logic [1:0]  in_sslot,
  input  logic        in_done,
  input  logic        sof_error,
  input  logic        smp_stall,
  input  logic        pass_take,
  input  logic        fwd_done,
  input  logic [1:0]  fwd_done_sslot,
  input  logic        pass_done,
  input  logic        pass_done_d2,
  input  logic        pass_done_xslot,
  input  logic        r_take,
  input  logic        r_done,
  input  logic        c_take,
  input  logic        c_done,
  input  logic [4:0]  c_released,
  input  logic        frame_out
);

  localparam logic [14:0] CFG_RESET = 15'h3266;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_rst_n;
  logic         reg_rst_n;
  logic         cfg_ready;
  logic [14:0]  cfg_bus;
  logic         cfg_req;
  logic         cfg_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [128:0] snap_bus;
  logic         snap_valid;

  teq_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  teq_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_n_async (rst_reg_n),
    .test_mode   (1'b0),
    .rst_n       (reg_rst_n)
  );

  teq_ctrl u_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .sphase          (),
    .tphase          (),
    .in_sof          (in_sof),
    .in_sslot        (in_sslot),
    .in_done         (in_done),
    .sof_error       (sof_error),
    .smp_stall       (smp_stall),
    .sslot_free      (),
    .cfg_ready       (cfg_ready),
    .pass_valid      (),
    .pass_d2         (),
    .pass_sslot      (),
    .pass_xslot      (),
    .pass_level      (),
    .pass_h1         (),
    .pass_take       (pass_take),
    .fwd_done        (fwd_done),
    .fwd_done_sslot  (fwd_done_sslot),
    .pass_done       (pass_done),
    .pass_done_d2    (pass_done_d2),
    .pass_done_xslot (pass_done_xslot),
    .r_valid         (),
    .r_xslot         (),
    .r_alpha         (),
    .r_beta          (),
    .r_take          (r_take),
    .r_d1_done       (),
    .r_done          (r_done),
    .c_valid         (),
    .c_xslot         (),
    .c_take          (c_take),
    .c_done          (c_done),
    .c_released      (c_released),
    .release_xslot   (),
    .release_stripes (),
    .frame_out       (frame_out),
    .cfg_bus         (cfg_bus),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_bus        (snap_bus),
    .snap_valid      (snap_valid)
  );

  teq_regs u_regs (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .cfg_bus    (cfg_bus),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .snap_req   (snap_req),
    .snap_ack   (snap_ack),
    .snap_bus   (snap_bus),
    .snap_valid (snap_valid)
  );

  // --------------------------------------------------------------------------
  // Solver steps
  // --------------------------------------------------------------------------

  // A flop clocked at a step shows its new value in that same step, from the
  // inputs of the step before. The monitors below that are clocked at every
  // step use the same rule.
  logic started;
  logic core_clock_before;
  logic reg_clock_before;
  logic core_pin_before;
  logic reg_pin_before;
  logic core_edge;
  logic reg_edge;

  handshake_step u_started      (.d(1'b1),       .q(started));
  handshake_step u_core_clock   (.d(clk_core),   .q(core_clock_before));
  handshake_step u_reg_clock    (.d(clk_reg),    .q(reg_clock_before));
  handshake_step u_core_pin     (.d(rst_core_n), .q(core_pin_before));
  handshake_step u_reg_pin      (.d(rst_reg_n),  .q(reg_pin_before));

  assign core_edge = clk_core & ~core_clock_before;
  assign reg_edge  = clk_reg & ~reg_clock_before;

  // --------------------------------------------------------------------------
  // Power-on and reset length
  // --------------------------------------------------------------------------

  logic core_length_complete;
  logic reg_length_complete;

  handshake_reset_length u_core_length (
    .pin_n        (rst_core_n),
    .pin_n_before (core_pin_before),
    .core_edge    (core_edge),
    .reg_edge     (reg_edge),
    .complete     (core_length_complete)
  );

  handshake_reset_length u_reg_length (
    .pin_n        (rst_reg_n),
    .pin_n_before (reg_pin_before),
    .core_edge    (core_edge),
    .reg_edge     (reg_edge),
    .complete     (reg_length_complete)
  );

  // Power-on holds both pins low, and a pin rises only after its minimum
  // length. Any low time of 3 clk_reg plus 3 clk_core periods holds 3 edges
  // of either clock followed by 3 of the other.
  always_comb begin
    if (!started)
      assume (!clk_core && !clk_reg && !rst_core_n && !rst_reg_n);
    if (started && rst_core_n && !core_pin_before)
      assume (core_length_complete);
    if (started && rst_reg_n && !reg_pin_before)
      assume (reg_length_complete);
  end

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  logic        cfg_load;
  logic        launch;
  logic [14:0] bus_before;
  logic        bus_change;
  logic [1:0]  bus_age;
  logic [1:0]  bus_age_next;
  logic        launched = 1'b0;
  logic        launch_toggle;
  logic        copy_unsettled = 1'b0;
  logic        copy_stray = 1'b0;

  assign cfg_load = u_ctrl.cfg_load;
  assign launch   = u_regs.launch;

  always_ff @(posedge clk_reg) begin
    bus_before <= cfg_bus;
  end

  // clk_core edges since the bus last changed. An edge in the step of the
  // change samples the old value, so it is not counted.
  assign bus_change   = reg_edge && cfg_bus != bus_before;
  assign bus_age_next = bus_change ? 2'd0 :
                        (core_edge && bus_age != 2'd3) ? bus_age + 2'd1 : bus_age;

  handshake_step u_bus_age [1:0] (.d(bus_age_next), .q(bus_age));

  always_ff @(posedge clk_reg) begin
    if (launch) begin
      launched      <= 1'b1;
      launch_toggle <= ~cfg_req;
    end
  end

  // A copy at the first edge after power-on is made from undefined flops, so
  // u_ctrl is checked from its first reset edge on
  logic core_reset_seen = 1'b0;
  logic core_copy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign core_copy = core_reset_seen && cfg_load;

  always_ff @(posedge clk_core) begin
    copy_unsettled <= core_copy && bus_age_next < 2'd2;
    copy_stray     <= core_copy && !(launched && u_ctrl.cfg_req_sync == launch_toggle);
  end

  // --------------------------------------------------------------------------
  // Snapshot copy
  // --------------------------------------------------------------------------

  logic         status_load;
  logic [129:0] snap_before;
  logic         snap_change;
  logic [1:0]   snap_age;
  logic [1:0]   snap_age_next;
  logic         status_unsettled = 1'b0;

  assign status_load = reg_rst_n && u_regs.core_alive && u_regs.snap_arrived && u_regs.snap_valid_sampled;

  // snap_valid is read beside the bus and must settle too. u_regs samples it
  // at the edge before the copy, and the two edges counted before the copy
  // edge hold that one.
  always_ff @(posedge clk_core) begin
    snap_before <= {snap_valid, snap_bus};
  end

  assign snap_change   = core_edge && {snap_valid, snap_bus} != snap_before;
  assign snap_age_next = snap_change ? 2'd0 :
                         (reg_edge && snap_age != 2'd3) ? snap_age + 2'd1 : snap_age;

  handshake_step u_snap_age [1:0] (.d(snap_age_next), .q(snap_age));

  // The copy must also answer a request made before it. A snapshot is taken
  // when the acknowledge toggles at an edge out of reset.
  logic snap_ack_before;
  logic core_rst_n_before;
  logic snap_req_before;
  logic snap_taken;
  logic snap_request;
  logic snap_answered;
  logic snap_answered_next;
  logic status_stale = 1'b0;

  always_ff @(posedge clk_core) begin
    snap_ack_before   <= snap_ack;
    core_rst_n_before <= core_rst_n;
  end

  always_ff @(posedge clk_reg) begin
    snap_req_before <= snap_req;
  end

  assign snap_taken         = core_edge && core_rst_n_before && snap_ack != snap_ack_before;
  assign snap_request       = reg_edge && snap_req != snap_req_before;
  assign snap_answered_next = snap_request ? 1'b0 : (snap_taken || snap_answered);

  handshake_step u_snap_answered (.d(snap_answered_next), .q(snap_answered));

  always_ff @(posedge clk_reg) begin
    status_unsettled <= status_load && snap_age_next < 2'd2;
    status_stale     <= status_load && !snap_answered_next;
  end

  // A copy that answers no snapshot can follow a core reset that u_regs sees
  // late. Such a copy must load the status that the registers already hold.
  // status_load restates the enable of the RTL and would miss a copy that
  // the RTL makes without it, so the copy is also found by what it does. Out
  // of both resets the status registers change only at a copy.
  logic [128:0] status_held;
  logic [128:0] status_before;
  logic         unanswered = 1'b0;
  logic         status_changed;
  logic         status_moved;
  logic         status_moved_next;

  assign status_held = {u_regs.status_smp_stalls, u_regs.status_cfg_ready, u_regs.status_sof_errors,
                        u_regs.status_frames_out, u_regs.status_frames_in};

  always_ff @(posedge clk_reg) begin
    status_before <= status_held;
    unanswered    <= reg_rst_n && u_regs.core_alive && !snap_answered_next;
  end

  // The compare is made in the step of the edge only, and a flag carries it
  // to the next edge. Held between edges it would need a 129-bit equality as
  // an invariant, which PDR is slow to find.
  assign status_changed    = reg_edge && unanswered && status_held != status_before;
  assign status_moved_next = reg_edge ? status_changed : status_moved;

  handshake_step u_status_moved (.d(status_moved_next), .q(status_moved));

  // An arrival that answers no snapshot must come from an acknowledge that
  // the core gave in reset. snap_same and snap_cleared assert this as well,
  // because PDR then proves each late in one or two minutes. snap_same alone
  // needed about 20, and snap_cleared alone ran from 3 to over 11.
  logic ack_in_reset = 1'b0;
  logic arrival_stray = 1'b0;

  always_ff @(posedge clk_core) begin
    if (u_ctrl.snap_req_sync != snap_ack) begin
      ack_in_reset <= !core_rst_n;
    end
  end

  always_ff @(posedge clk_reg) begin
    arrival_stray <= reg_rst_n && u_regs.core_alive && u_regs.snap_arrived && !snap_answered_next && !ack_in_reset;
  end

  // The next clk_reg edge must find the core reset or the register block
  // reset, and clear the status registers. A value that no snapshot of the
  // current request supplied is then held for one clk_reg period at most.
  logic status_due = 1'b0;
  logic status_kept = 1'b0;

  always_ff @(posedge clk_reg) begin
    status_due  <= status_stale || status_moved;
    status_kept <= (status_stale || status_moved) && reg_rst_n && u_regs.core_alive;
  end

  // --------------------------------------------------------------------------
  // First copy after a core reset
  // --------------------------------------------------------------------------

  logic bus_fresh = 1'b0;
  logic ready_stale = 1'b0;

  always_ff @(posedge clk_reg) begin
    if (!u_regs.core_alive) begin
      bus_fresh <= 1'b0;
    end else if (launch) begin
      bus_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    ready_stale <= core_copy && core_rst_n && !cfg_ready && !bus_fresh;
  end

  // --------------------------------------------------------------------------
  // First transfer after a register block reset
  // --------------------------------------------------------------------------

  // A launch at an edge that samples the reset counts as the first one. As
  // for the core, u_regs is checked from its first reset edge on.
  logic reg_reset_seen = 1'b0;
  logic cfg_write;
  logic first_due = 1'b0;
  logic written = 1'b0;
  logic first_checked = 1'b0;

  assign cfg_write = u_regs.access && reg_we && (reg_addr == 16'h0004 || reg_addr == 16'h0008);

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      first_due <= 1'b1;
      written   <= 1'b0;
    end else begin
      if (launch) begin
        first_due <= 1'b0;
      end
      if (cfg_write) begin
        written <= 1'b1;
      end
    end
    first_checked <= reg_reset_seen && launch && (!reg_rst_n || (first_due && !written));
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (CHECK == 0 || CHECK == 1)
      assert (!copy_unsettled);
    if (CHECK == 0 || CHECK == 2)
      assert (!copy_stray);
    if (CHECK == 0 || CHECK == 3)
      assert (!status_unsettled);
    if (CHECK == 0 || CHECK == 4)
      assert (!status_stale && !status_changed);
    if (CHECK == 0 || CHECK == 5)
      assert (!ready_stale);
    if (CHECK == 0 || CHECK == 6)
      assert (!first_checked || cfg_bus == CFG_RESET);
    if (CHECK == 7)
      assert (!status_changed && !arrival_stray);
    if (CHECK == 8)
      assert (!status_kept && !(status_due && status_held != '0) && !arrival_stray);
  end

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------

  // Each flag marks a reset that met a transfer in flight, and a copy counts
  // only when the core samples the flag before it
  logic both_released = 1'b0;
  logic reg_reset_in_transfer = 1'b0;
  logic core_reset_in_transfer = 1'b0;
  logic resets_overlapped = 1'b0;
  logic cfg_copied = 1'b0;
  logic ready_copied = 1'b0;
  logic status_copied = 1'b0;
  logic copied_after_reg_reset = 1'b0;
  logic ready_after_core_reset = 1'b0;
  logic ready_after_overlap = 1'b0;

  always_ff @(posedge clk_reg) begin
    if (rst_core_n && rst_reg_n) begin
      both_released <= 1'b1;
    end
    if (launch) begin
      reg_reset_in_transfer <= 1'b0;
    end else if (!reg_rst_n && launched && u_regs.cfg_pending) begin
      reg_reset_in_transfer <= 1'b1;
    end
    if (!core_rst_n && launched && u_regs.cfg_pending) begin
      core_reset_in_transfer <= 1'b1;
    end
    if (!rst_core_n && !rst_reg_n && both_released) begin
      resets_overlapped <= 1'b1;
    end
    status_copied <= status_load;
  end

  always_ff @(posedge clk_core) begin
    cfg_copied             <= core_copy && core_rst_n;
    ready_copied           <= core_copy && core_rst_n && !cfg_ready;
    copied_after_reg_reset <= core_copy && core_rst_n && reg_reset_in_transfer;
    ready_after_core_reset <= core_copy && core_rst_n && !cfg_ready && core_reset_in_transfer;
    ready_after_overlap    <= core_copy && core_rst_n && !cfg_ready && resets_overlapped;
  end

  always_comb begin
    cover (cfg_copied);
    cover (ready_copied);
    cover (status_copied);
    cover (copied_after_reg_reset);
    cover (ready_after_core_reset);
    cover (ready_after_overlap);
  end

endmodule
