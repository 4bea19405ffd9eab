// ----------------------------------------------------------------------------
// smp_stalls_read.sv    Snapshot and read properties of SMP_STALLS
// ----------------------------------------------------------------------------

module smp_stalls_snapshot_props (
  input logic         clk,
  input logic         rst_n,
  input logic         snap_toggle,
  input logic         snap_load,
  input logic [128:0] counters,
  input logic [128:0] snap_bus,
  input logic         snap_valid
);

  logic         past_valid = 1'b0;
  logic         past_toggle;
  logic         past_rst_n;
  logic         past_load;
  logic [128:0] past_counters;
  logic [128:0] past_bus;
  logic         past_snap_valid;

  always_ff @(posedge clk) begin
    past_valid      <= 1'b1;
    past_toggle     <= snap_toggle;
    past_rst_n      <= rst_n;
    past_load       <= snap_load;
    past_counters   <= counters;
    past_bus        <= snap_bus;
    past_snap_valid <= snap_valid;
  end

  // all five fields from one cycle
  always_comb begin
    if (past_valid) begin
      if (past_load)
        assert (snap_bus == past_counters);
      else
        assert (snap_bus == past_bus);
      cover (past_load && past_counters[128:113] != 16'd0);
    end
  end

  // snap_valid, the core's rst_n at each acknowledge
  always_comb begin
    if (past_valid) begin
      if (past_toggle)
        assert (snap_valid == past_rst_n);
      else
        assert (snap_valid == past_snap_valid);
      cover (past_toggle && !past_rst_n);
    end
  end

endmodule

module smp_stalls_read_props (
  input logic         clk,
  input logic         rst_n,
  input logic         core_alive,
  input logic         snap_arrived,
  input logic         snap_valid,
  input logic [128:0] snap_bus,
  input logic [128:0] status,
  input logic         access,
  input logic         reg_we,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_rdata
);

  logic         past_valid = 1'b0;
  logic         past_clear;
  logic         past_load;
  logic         past_refused;
  logic         past_read_stalls;
  logic         past_read_id;
  logic [128:0] past_bus;
  logic [128:0] past_status;

  always_ff @(posedge clk) begin
    past_valid       <= 1'b1;
    past_clear       <= !rst_n || !core_alive;
    past_load        <= snap_arrived && snap_valid;
    past_refused     <= snap_arrived && !snap_valid;
    past_read_stalls <= rst_n && access && !reg_we && reg_addr == 16'h001C;
    past_read_id     <= rst_n && access && !reg_we && reg_addr == 16'h0000;
    past_bus         <= snap_bus;
    past_status      <= status;
  end

  // status copy of one snapshot that came with snap_valid, and the read of
  // 0x001C and ID
  always_comb begin
    if (past_valid) begin
      if (past_clear)
        assert (status == 129'd0);
      else if (past_load)
        assert (status == past_bus);
      else
        assert (status == past_status);
      if (past_read_stalls)
        assert (reg_rdata == past_status[128:97]);
      if (past_read_id)
        assert (reg_rdata == 32'h5445_5132);
      cover (past_load && !past_clear && past_bus[128:113] != 16'd0);
      cover (past_refused && !past_clear && past_bus != past_status);
      cover (past_read_stalls && past_status[128:113] != 16'd0);
    end
  end

endmodule

bind teq_ctrl smp_stalls_snapshot_props u_smp_stalls_snapshot_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .snap_toggle (snap_req_sync != snap_ack),
  .snap_load   (snap_req_sync != snap_ack),
  .counters    ({smp_stalls, cfg_ready, sof_errors, frames_out, frames_in}),
  .snap_bus    (snap_bus),
  .snap_valid  (snap_valid)
);

bind teq_regs smp_stalls_read_props u_smp_stalls_read_props (
  .clk          (clk),
  .rst_n        (rst_n),
  .core_alive   (core_alive),
  .snap_arrived (snap_arrived),
  .snap_valid   (snap_valid_sampled),
  .snap_bus     (snap_bus),
  .status       ({status_smp_stalls, status_cfg_ready, status_sof_errors, status_frames_out, status_frames_in}),
  .access       (access),
  .reg_we       (reg_we),
  .reg_addr     (reg_addr),
  .reg_rdata    (reg_rdata)
);
