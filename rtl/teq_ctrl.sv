// ----------------------------------------------------------------------------
// teq_ctrl.sv    Frame, pass and configuration control
// ----------------------------------------------------------------------------

module teq_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // phase counter
  output logic [4:0]  sphase,
  output logic [2:0]  tphase,

  // sample input
  input  logic        in_sof,
  input  logic [1:0]  in_sslot,
  input  logic        in_done,
  input  logic        sof_error,
  output logic [2:0]  sslot_free,
  output logic        cfg_ready,

  // detector passes
  output logic        pass_valid,
  output logic        pass_d2,
  output logic [1:0]  pass_sslot,
  output logic        pass_xslot,
  output logic [3:0]  pass_level,
  output logic [4:0]  pass_h1,
  input  logic        pass_take,
  input  logic        fwd_done,
  input  logic [1:0]  fwd_done_sslot,
  input  logic        pass_done,
  input  logic        pass_done_d2,
  input  logic        pass_done_xslot,

  // decoder half-iterations
  output logic        r_valid,
  output logic        r_xslot,
  output logic [1:0]  r_alpha,
  output logic [3:0]  r_beta,
  input  logic        r_take,
  output logic        r_d1_done,
  input  logic        r_done,
  output logic        c_valid,
  output logic        c_xslot,
  input  logic        c_take,
  input  logic        c_done,
  input  logic [4:0]  c_released,

  // column stripe release
  output logic        release_xslot,
  output logic [5:0]  release_stripes,

  // packer
  input  logic        frame_out,

  // configuration crossing
  input  logic [14:0] cfg_bus,
  input  logic        cfg_req,
  output logic        cfg_ack,

  // status crossing
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [96:0] snap_bus
);

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------

  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 5'd1;
    end
  end

  assign sphase = cycle;
  assign tphase = cycle[2:0];

  // --------------------------------------------------------------------------
  // Configuration shadow
  // --------------------------------------------------------------------------

  logic        cfg_req_sync;
  logic        snap_req_sync;
  logic        cfg_change;
  logic        cfg_seen;
  logic        cfg_load;
  logic [14:0] cfg_shadow;

  teq_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({snap_req, cfg_req}),
    .q   ({snap_req_sync, cfg_req_sync})
  );

  // The bus is copied on the second cycle that the toggle differs, which
  // leaves one full cycle for the bus bits to settle after the toggle.
  assign cfg_change = cfg_req_sync ^ cfg_ack;
  assign cfg_load   = cfg_change & cfg_seen;

  // In reset the acknowledge follows the toggle, so a transfer that was in
  // flight is dropped and the first copy after reset is the one that u_regs
  // sends once it sees the core out of reset. A copy of a bus launched
  // before or during the reset would miss a write made in that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_seen  <= 1'b0;
      cfg_ack   <= cfg_req_sync;
      cfg_ready <= 1'b0;
    end else begin
      cfg_seen <= cfg_change & ~cfg_load;
      if (cfg_load) begin
        cfg_ack   <= cfg_req_sync;
        cfg_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      cfg_shadow <= cfg_bus;
    end
  end

  // --------------------------------------------------------------------------
  // Per frame configuration copies
  // --------------------------------------------------------------------------

  logic [14:0] frame_cfg [3];

  always_ff @(posedge clk) begin
    if (in_sof) begin
      frame_cfg[in_sslot] <= cfg_shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Frame bookkeeping
  // --------------------------------------------------------------------------

  // Sample slot flags
  logic [2:0] slot_busy;
  logic [2:0] samples_ready;
  logic [2:0] d2_running;

  // Extrinsic slot flags. A slot is busy from its D1 until its C starts, and
  // then released stripe by stripe while that C runs.
  logic [1:0] ext_busy;
  logic [1:0] r_waiting;
  logic [1:0] d1_finished;
  logic [1:0] r_finished;
  logic [1:0] d2_finished;

  // Stage pointers, every stage runs in frame order. Frames complete in
  // order too, so in_done keeps its own pointer and may share a cycle with
  // the in_sof of the next frame.
  logic [1:0] done_sslot;
  logic [1:0] d1_sslot;
  logic       d1_xslot;
  logic [1:0] d2_sslot;
  logic       d2_xslot;
  logic [1:0] r_sslot;
  logic       r_next_xslot;
  logic       r_last_xslot;
  logic       r_done_xslot;
  logic       c_next_xslot;
  logic       column_busy;
  logic       column_xslot;

  logic       pass_start;
  logic       d1_start;
  logic       d2_start;
  logic       r_start;
  logic       c_start;
  logic       slot_release;

  assign pass_start   = pass_take & pass_valid;
  assign d1_start     = pass_start & ~pass_d2;
  assign d2_start     = pass_start & pass_d2;
  assign r_start      = r_take & r_valid;
  assign c_start      = c_take & c_valid;
  assign slot_release = fwd_done & d2_running[fwd_done_sslot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy     <= '0;
      samples_ready <= '0;
      d2_running    <= '0;
    end else begin
      if (in_sof) begin
        slot_busy[in_sslot] <= 1'b1;
      end
      if (in_done) begin
        samples_ready[done_sslot] <= 1'b1;
      end
      if (d1_start) begin
        samples_ready[pass_sslot] <= 1'b0;
      end
      if (d2_start) begin
        d2_running[pass_sslot] <= 1'b1;
      end
      if (slot_release) begin
        slot_busy[fwd_done_sslot]  <= 1'b0;
        d2_running[fwd_done_sslot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_busy    <= '0;
      r_waiting   <= '0;
      d1_finished <= '0;
      r_finished  <= '0;
      d2_finished <= '0;
    end else begin
      if (d1_start) begin
        ext_busy[pass_xslot]    <= 1'b1;
        r_waiting[pass_xslot]   <= 1'b1;
        d1_finished[pass_xslot] <= 1'b0;
      end
      if (pass_done && !pass_done_d2) begin
        d1_finished[pass_done_xslot] <= 1'b1;
      end
      if (r_start) begin
        r_waiting[r_xslot] <= 1'b0;
      end
      if (r_done) begin
        r_finished[r_done_xslot] <= 1'b1;
      end
      if (d2_start) begin
        r_finished[pass_xslot] <= 1'b0;
      end
      if (pass_done && pass_done_d2) begin
        d2_finished[pass_done_xslot] <= 1'b1;
      end
      if (c_start) begin
        d2_finished[c_xslot] <= 1'b0;
        ext_busy[c_xslot]    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_sslot   <= 2'd0;
      d1_sslot     <= 2'd0;
      d1_xslot     <= 1'b0;
      d2_sslot     <= 2'd0;
      d2_xslot     <= 1'b0;
      r_sslot      <= 2'd0;
      r_next_xslot <= 1'b0;
      r_last_xslot <= 1'b0;
      r_done_xslot <= 1'b0;
      c_next_xslot <= 1'b0;
      column_busy  <= 1'b0;
      column_xslot <= 1'b0;
    end else begin
      if (in_done) begin
        done_sslot <= (done_sslot == 2'd2) ? 2'd0 : done_sslot + 2'd1;
      end
      if (d1_start) begin
        d1_sslot <= (d1_sslot == 2'd2) ? 2'd0 : d1_sslot + 2'd1;
        d1_xslot <= ~d1_xslot;
      end
      if (d2_start) begin
        d2_sslot <= (d2_sslot == 2'd2) ? 2'd0 : d2_sslot + 2'd1;
        d2_xslot <= ~d2_xslot;
      end
      if (r_start) begin
        r_sslot      <= (r_sslot == 2'd2) ? 2'd0 : r_sslot + 2'd1;
        r_next_xslot <= ~r_next_xslot;
        r_last_xslot <= r_xslot;
      end
      if (r_done) begin
        r_done_xslot <= ~r_done_xslot;
      end
      if (c_start) begin
        c_next_xslot <= ~c_next_xslot;
        column_busy  <= 1'b1;
        column_xslot <= c_xslot;
      end else if (c_done) begin
        column_busy <= 1'b0;
      end
    end
  end

  assign sslot_free = ~slot_busy;

  // --------------------------------------------------------------------------
  // Column stripe release
  // --------------------------------------------------------------------------

  // 32 stands for a slot without a running C. The detector holds a D1 that
  // would write a stripe beyond the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_xslot   <= 1'b0;
      release_stripes <= 6'd32;
    end else begin
      release_xslot   <= column_xslot;
      release_stripes <= column_busy ? {1'b0, c_released} : 6'd32;
    end
  end

  // --------------------------------------------------------------------------
  // Pass choice
  // --------------------------------------------------------------------------

  // D2 of the oldest frame whose R is done comes first. A D1 waits for its
  // whole frame and for the C of its extrinsic slot to have released four
  // stripes, which covers the writes of its first 96 cycles, when the tail
  // of the pass before may still run. Because D1 never waits for the next
  // frame, a lone frame runs D2 as soon as its own R is done.
  logic        d2_eligible;
  logic        d1_eligible;
  logic [1:0]  choice_sslot;
  logic [14:0] choice_cfg;

  assign d2_eligible  = r_finished[d2_xslot];
  assign d1_eligible  = samples_ready[d1_sslot] & ~ext_busy[d1_xslot] &
                        (~column_busy | (column_xslot != d1_xslot) | (c_released >= 5'd4));
  assign choice_sslot = d2_eligible ? d2_sslot : d1_sslot;
  assign choice_cfg   = frame_cfg[choice_sslot];

  // The command drops for one cycle after a take, so the next choice is made
  // from the updated flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= ~pass_start & (d2_eligible | d1_eligible);
    end
  end

  always_ff @(posedge clk) begin
    pass_d2    <= d2_eligible;
    pass_sslot <= choice_sslot;
    pass_xslot <= d2_eligible ? d2_xslot : d1_xslot;
    pass_level <= choice_cfg[3:0];
    pass_h1    <= choice_cfg[8:4];
  end

  // --------------------------------------------------------------------------
  // Row and column commands
  // --------------------------------------------------------------------------

  // r_d1_done follows the R that was taken last, from the cycle after its
  // take, so that a new R never sees the finished D1 of the frame before.
  logic [14:0] r_cfg;

  assign r_cfg = frame_cfg[r_sslot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid   <= 1'b0;
      c_valid   <= 1'b0;
      r_d1_done <= 1'b0;
    end else begin
      r_valid   <= ~r_start & r_waiting[r_next_xslot];
      c_valid   <= ~c_start & d2_finished[c_next_xslot];
      r_d1_done <= r_start ? d1_finished[r_xslot] : d1_finished[r_last_xslot];
    end
  end

  always_ff @(posedge clk) begin
    r_xslot <= r_next_xslot;
    r_alpha <= r_cfg[10:9];
    r_beta  <= r_cfg[14:11];
    c_xslot <= c_next_xslot;
  end

  // --------------------------------------------------------------------------
  // Counters and status snapshot
  // --------------------------------------------------------------------------

  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] sof_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_in  <= '0;
      frames_out <= '0;
      sof_errors <= '0;
    end else begin
      if (in_sof) begin
        frames_in <= frames_in + 32'd1;
      end
      if (frame_out) begin
        frames_out <= frames_out + 32'd1;
      end
      if (sof_error) begin
        sof_errors <= sof_errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_req_sync != snap_ack) begin
      snap_ack <= snap_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (snap_req_sync != snap_ack)) begin
      snap_bus <= {cfg_ready, sof_errors, frames_out, frames_in};
    end
  end

endmodule
