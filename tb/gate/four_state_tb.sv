// ----------------------------------------------------------------------------
// four_state_tb.sv    Known control outputs after reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.943;
  localparam real REG_PERIOD   = 5.0;
  localparam real RESET_LOW    = 3 * REG_PERIOD + 3 * CORE_PERIOD;
  localparam int  CHECK_FROM   = 0;      // clk_core cycles after release
  localparam int  RUN_CYCLES   = 1000;   // clk_core cycles after release
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  logic        smp_ready;
  logic        dec_valid;
  logic        dec_sof;
  logic [15:0] dec_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  walleye_teq dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_sof    (1'b0),
    .smp_data   (48'd0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_sof    (dec_sof),
    .dec_data   (dec_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // 0.943 ns at a 1 ps step, so the halves are 471 and 472 ps
  always begin
    #0.471 clk_core = 1'b1;
    #0.472 clk_core = 1'b0;
  end

  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // ==========================================================================
  // Monitor
  // ==========================================================================

  wire [11:0] control = {scan_out, reg_ack, dec_sof, dec_valid, smp_ready};

  bit  checking  = 1'b0;
  int  cycle     = 0;
  int  unknowns  = 0;
  int  samples   = 0;
  real ready_at  = -1.0;

  task automatic report(string where);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("four-state: %s at %0.3f ns, cycle %0d: smp_ready=%b dec_valid=%b dec_sof=%b reg_ack=%b scan_out=%b",
               where, $realtime, cycle, smp_ready, dec_valid, dec_sof, reg_ack, scan_out);
  endtask

  // Every change is checked as well as every edge, so a value that is
  // unknown only between two edges is caught too.
  always @(control)
    if (checking && $isunknown(control))
      report("X or Z on change");

  always @(posedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(control))
        report("X or Z at clk_core edge");
      if (smp_ready === 1'b1 && ready_at < 0.0)
        ready_at = $realtime - RESET_LOW;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $display("four-state: resets low for %0.3f ns", RESET_LOW);
    #(RESET_LOW);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    repeat (CHECK_FROM) begin
      @(posedge clk_core);
      cycle++;
    end
    checking = 1'b1;
    if ($isunknown(control))
      report("X or Z at check start");

    repeat (RUN_CYCLES - CHECK_FROM) begin
      @(posedge clk_core);
      cycle++;
    end
    checking = 1'b0;

    $display("four-state: %0d clk_core cycles after release, checked from cycle %0d, %0d edge samples",
             RUN_CYCLES, CHECK_FROM, samples);
    if (ready_at >= 0.0)
      $display("four-state: smp_ready first high %0.3f ns after release", ready_at);
    else
      $display("four-state: smp_ready stayed low");
    $display("four-state: final smp_ready=%b dec_valid=%b dec_sof=%b reg_ack=%b scan_out=%b",
             smp_ready, dec_valid, dec_sof, reg_ack, scan_out);
    if (unknowns != 0)
      $fatal(1, "four-state: FAIL, %0d unknown control values", unknowns);
    $display("four-state: PASS");
    $finish;
  end

endmodule
