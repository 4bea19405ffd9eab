// ----------------------------------------------------------------------------
// teq_reset_sync_late.sv    Reset synchronizer whose release may resolve late
// ----------------------------------------------------------------------------

module teq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic late;
  logic released;
  logic stage1;
  logic stage2;

  handshake_free u_late (.q(late));

  // The first edge after the release may leave stage1 at 0, and the second
  // always sets it
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      released <= 1'b0;
      stage1   <= 1'b0;
      stage2   <= 1'b0;
    end else begin
      released <= 1'b1;
      stage1   <= released | ~late;
      stage2   <= stage1;
    end
  end

  assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
