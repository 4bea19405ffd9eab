// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 16384;
  localparam int  OVERLAP     = 100;     // cycles compared after the chain fills
  localparam int  EXTRA       = 200;     // cycles shifted beyond the longest chain
  localparam real HALF_PERIOD = 5.0;     // 100 MHz on both clocks

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              clk_core   = 1'b0;
  logic              clk_reg    = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_reg_n  = 1'b1;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  logic              smp_ready;
  logic              dec_valid;
  logic              dec_sof;
  logic [15:0]       dec_data;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_reg  = ~clk_reg;

  // ==========================================================================
  // Chain listing
  // ==========================================================================

  int    listed [CHAINS];
  string clocks [CHAINS];
  string chain_file;

  task automatic read_listing();
    int    fd;
    int    line_number;
    int    chain;
    int    position;
    string line;
    string flop;
    string clock;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan-shift: no +chains=<scan_chains.tsv> given");
    fd = $fopen(chain_file, "r");
    if (fd == 0)
      $fatal(1, "scan-shift: cannot open %s", chain_file);

    foreach (listed[k]) begin
      listed[k] = 0;
      clocks[k] = "";
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if (line.substr(0, 4) == "chain")
        continue;
      if ($sscanf(line, "%d %d %s %s", chain, position, flop, clock) != 4)
        $fatal(1, "scan-shift: %s line %0d not understood: %s", chain_file, line_number, line);
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "scan-shift: %s line %0d names chain %0d", chain_file, line_number, chain);
      if (position != listed[chain])
        $fatal(1, "scan-shift: %s line %0d has position %0d of chain %0d, expected %0d",
               chain_file, line_number, position, chain, listed[chain]);
      if (clocks[chain] == "")
        clocks[chain] = clock;
      else if (clocks[chain] != clock)
        clocks[chain] = "mixed";
      listed[chain]++;
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Stimulus and capture
  // ==========================================================================

  // The pattern is driven and scan_out captured at the falling edge, so
  // sample[s] holds what the chain shows just before rising edge s.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] sample  [MAX_CYCLES];
  logic [31:0]       stream = 32'h5eed_7e91;
  int                cycles;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Length and parity
  // ==========================================================================

  // A chain of length L shows at s the bit driven at s - L, inverted when L
  // is odd. The first lag and polarity that match every compared cycle are
  // taken as the measured length and parity.
  function automatic bit delivers(int chain, int lag, bit invert);
    for (int s = lag; s < cycles; s++)
      if (sample[s][chain] !== (pattern[s - lag][chain] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int longest;
  int measured [CHAINS];
  bit parity   [CHAINS];
  int errors;

  initial begin
    read_listing();

    longest = 0;
    foreach (listed[k]) begin
      if (listed[k] == 0)
        $fatal(1, "scan-shift: chain %0d is missing from %s", k, chain_file);
      if (listed[k] > longest)
        longest = listed[k];
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan-shift: chain of %0d flops exceeds the %0d-cycle buffer", longest, MAX_CYCLES);

    // Two idle cycles first, so that every clock gate has opened its latch
    // with scan_en before the first shift edge.
    repeat (2)
      @(negedge clk_core);

    for (int s = 0; s < cycles; s++) begin
      sample[s]  = scan_out;
      stream     = xorshift(stream);
      pattern[s] = stream[CHAINS-1:0];
      scan_in    = pattern[s];
      @(negedge clk_core);
    end

    errors = 0;
    $display("scan-shift: %0d cycles shifted, chain listing %s", cycles, chain_file);
    $display("scan-shift: chain     clock  listed  measured  parity  result");
    for (int k = 0; k < CHAINS; k++) begin
      string verdict;
      measured[k] = 0;
      for (int lag = 1; lag <= cycles - OVERLAP && measured[k] == 0; lag++)
        for (int invert = 0; invert < 2 && measured[k] == 0; invert++)
          if (delivers(k, lag, bit'(invert))) begin
            measured[k] = lag;
            parity[k]   = bit'(invert);
          end

      // Icarus misreads $isunknown on a bit of an indexed array word
      for (int s = (measured[k] > 0 ? measured[k] : cycles - OVERLAP); s < cycles; s++)
        if (sample[s][k] !== 1'b0 && sample[s][k] !== 1'b1) begin
          $display("scan-shift: chain %0d shows X or Z at cycle %0d", k, s);
          errors++;
          break;
        end

      if (measured[k] == 0)
        verdict = "FAIL, input sequence not found";
      else if (measured[k] != listed[k])
        verdict = "FAIL, length differs from the listing";
      else if (parity[k] != bit'(listed[k] % 2))
        verdict = "FAIL, wrong inversion";
      else
        verdict = "ok";
      if (verdict != "ok")
        errors++;
      $display("scan-shift: %5d  %8s  %6d  %8d  %6s  %s", k, clocks[k], listed[k], measured[k],
               measured[k] == 0 ? "-" : (parity[k] ? "inv" : "true"), verdict);
    end

    if (errors != 0)
      $fatal(1, "scan-shift: FAIL, %0d chain errors", errors);
    $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
