// ----------------------------------------------------------------------------
// teq_sync_late.sv    Level synchronizer whose first stage may resolve late
// ----------------------------------------------------------------------------

module teq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] hold;

  handshake_free u_late [WIDTH-1:0] (.q(late));

  // A bit that changed since the last edge may keep its old value for one
  // edge, and then must take d. Each bit chooses on its own, so bits that
  // change together can reach q one edge apart.
  assign hold = late & (d ^ d_before) & ~held;

  always_ff @(posedge clk) begin
    d_before <= d;
    held     <= hold;
    stage1   <= (stage1 & hold) | (d & ~hold);
    q        <= stage1;
  end

endmodule
