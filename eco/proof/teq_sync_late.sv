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
  logic [WIDTH-1:0] d_step;
  logic [WIDTH-1:0] recent;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] hold;
  logic [WIDTH-1:0] stage1;

  handshake_free u_late   [WIDTH-1:0] (.q(late));
  handshake_step u_d_step [WIDTH-1:0] (.d(d), .q(d_step));

  // --------------------------------------------------------------------------
  // Aperture
  // --------------------------------------------------------------------------

  // A change can only fall in the aperture of an edge while neither clock has
  // made two transitions since it, as the aperture is taken to be shorter than
  // half of either period. The clocks are read from the harness by name.
  logic core_turn;
  logic reg_turn;

  assign core_turn = handshake.clk_core ^ handshake.core_clock_before;
  assign reg_turn  = handshake.clk_reg ^ handshake.reg_clock_before;

  function automatic logic [1:0] count (logic [1:0] turns, logic turn, logic change);
    if (change)
      return 2'd0;
    return (turn && turns != 2'd2) ? turns + 2'd1 : turns;
  endfunction

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic [1:0] core_turns;
    logic [1:0] reg_turns;
    logic [1:0] core_turns_next;
    logic [1:0] reg_turns_next;

    assign core_turns_next = count(core_turns, core_turn, d[i] != d_step[i]);
    assign reg_turns_next  = count(reg_turns, reg_turn, d[i] != d_step[i]);

    handshake_step u_core_turns [1:0] (.d(core_turns_next), .q(core_turns));
    handshake_step u_reg_turns  [1:0] (.d(reg_turns_next),  .q(reg_turns));

    assign recent[i] = core_turns_next != 2'd2 && reg_turns_next != 2'd2;
  end

  // --------------------------------------------------------------------------
  // Late resolution
  // --------------------------------------------------------------------------

  // A bit that changed since the last edge, recently enough, may keep its old
  // value for one edge and then must take d. Each bit chooses on its own.
  assign hold = late & (d ^ d_before) & recent & ~held;

  always_ff @(posedge clk) begin
    d_before <= d;
    held     <= hold;
    stage1   <= (stage1 & hold) | (d & ~hold);
    q        <= stage1;
  end

endmodule
