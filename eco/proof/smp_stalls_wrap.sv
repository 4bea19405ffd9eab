// ----------------------------------------------------------------------------
// smp_stalls_wrap.sv    SMP_STALLS counter properties, bound into teq_ctrl
// ----------------------------------------------------------------------------

module smp_stalls_props (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_stall,
  input logic [31:0] smp_stalls
);

  logic        past_valid = 1'b0;
  logic        past_rst_n;
  logic        past_stall;
  logic [31:0] past_count;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    past_stall <= smp_stall;
    past_count <= smp_stalls;
  end

  // count, hold and wrap
  always_comb begin
    if (past_valid) begin
      if (!past_rst_n)
        assert (smp_stalls == 32'd0);
      else if (past_stall)
        assert (smp_stalls == past_count + 32'd1);
      else
        assert (smp_stalls == past_count);
      if (past_rst_n && past_stall && past_count == 32'hFFFF_FFFF)
        assert (smp_stalls == 32'd0);
    end
  end

  // reachability
  always_comb begin
    if (past_valid) begin
      cover (past_rst_n && past_stall && past_count == 32'hFFFF_FFFF);
      cover (!past_rst_n && past_count != 32'd0);
    end
  end

endmodule

bind teq_ctrl smp_stalls_props u_smp_stalls_props (
  .clk        (clk),
  .rst_n      (rst_n),
  .smp_stall  (smp_stall),
  .smp_stalls (smp_stalls)
);
