// ----------------------------------------------------------------------------
// teq_det.sv    Detector: pass control and window engines
// ----------------------------------------------------------------------------

module teq_det #(
  parameter int WINDOWS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              sphase,

  // pass command
  input  logic                    pass_valid,
  input  logic                    pass_d2,
  input  logic [1:0]              pass_sslot,
  input  logic                    pass_xslot,
  input  logic [3:0]              pass_level,
  input  logic [4:0]              pass_h1,
  output logic                    pass_take,

  // progress
  output logic                    fwd_done,
  output logic [1:0]              fwd_done_sslot,
  output logic                    pass_done,
  output logic                    pass_done_d2,
  output logic                    pass_done_xslot,
  output logic [2:0]              rows_done,
  output logic                    rows_xslot,

  // column stripe release and detector hold
  input  logic                    release_xslot,
  input  logic [5:0]              release_stripes,
  output logic                    hold,
  output logic                    hold_late,
  output logic                    hold_block,

  // sample reads: bus 0 forward, bus 1 backward, bus 2 forward acquisition
  output logic [2:0]              read_valid,
  output logic [8:0]              read_bank,
  output logic [23:0]             read_addr,
  input  logic [287:0]            read_data,

  // extrinsic requests
  output logic [WINDOWS-1:0]      xreq_valid,
  output logic [WINDOWS-1:0]      xreq_we,
  output logic [WINDOWS*3-1:0]    xreq_bank,
  output logic [WINDOWS*8-1:0]    xreq_addr,
  output logic [WINDOWS*80-1:0]   xreq_wdata,
  input  logic [WINDOWS*80-1:0]   xrsp_data
);

  // ==========================================================================
  // Segmentation and pass timing
  // ==========================================================================

  localparam int BASE_COUNT = 256 / WINDOWS;
  localparam int EXTRA_SUBS = 256 % WINDOWS;
  localparam int SUBS       = BASE_COUNT + (EXTRA_SUBS != 0 ? 1 : 0);
  localparam int SPAN       = 32 * SUBS;

  // Pass time tau counts from 0 in the pass_take cycle. A sub-window's last
  // LLR tile is presented 24 cycles after its first and reaches the banks
  // two cycles later.
  localparam int T_ACQUIRE_CLEAR = 10;
  localparam int T_FORWARD_START = 43;
  localparam int T_WRITE         = 44;
  localparam int T_READ          = 77;
  localparam int T_BACQ_END      = 46;
  localparam int T_FORWARD_BMU   = 43;
  localparam int T_BACQ_BMU      = 46;
  localparam int T_BACKWARD_BMU  = 78;
  localparam int T_APRIORI_FWD   = 39;
  localparam int T_APRIORI_BWD   = 74;
  localparam int T_LLR_WRITE     = 93;
  localparam int T_FWD_DONE      = T_WRITE + SPAN;
  localparam int T_SLOT_RELEASE  = WINDOWS == 8 ? T_FWD_DONE - 96 : T_FWD_DONE;
  localparam int T_PASS_DONE     = T_LLR_WRITE + 26 + SPAN - 32;
  localparam int T_ROWS_FIRST    = T_LLR_WRITE + 26 + 32 * 7;
  localparam bit HALF_FLIP       = SUBS % 2 == 1;

  // At W = 8 the sample slot is released (fwd_done) 96 cycles before the
  // forward recursion ends, which half-rate input needs. A pass reads word i
  // of its slot no later than tau 960 + 2i (word 62 at tau 1,084 is the
  // worst), and the input cannot write word i before release + 3 + 2i at one
  // beat per cycle, so the release at tau 972 keeps 15 cycles in hand.

  function automatic int sub_count(input int w);
    return BASE_COUNT + (w < EXTRA_SUBS ? 1 : 0);
  endfunction

  function automatic int sub_start(input int w);
    return w * BASE_COUNT + (w < EXTRA_SUBS ? w : EXTRA_SUBS);
  endfunction

  logic [7:0] start_table [8];
  logic [6:0] count_table [8];

  for (genvar w = 0; w < 8; w++) begin : g_table
    assign start_table[w] = (w < WINDOWS) ? 8'(sub_start(w)) : 8'd0;
    assign count_table[w] = (w < WINDOWS) ? 7'(sub_count(w)) : 7'd0;
  end

  // ==========================================================================
  // Control clock
  // ==========================================================================

  logic control_clk;

  teq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // ==========================================================================
  // Pass contexts
  // ==========================================================================

  logic         context_valid    [2];
  logic [10:0]  context_tau      [2];
  logic         context_d2       [2];
  logic [1:0]   context_sslot    [2];
  logic         context_xslot    [2];
  logic [111:0] context_expected [2];
  logic [10:0]  context_next     [2];
  logic         newest;
  logic         fresh;
  logic         can_take;

  assign fresh = ~newest;

  for (genvar c = 0; c < 2; c++) begin : g_next
    assign context_next[c] = context_tau[c] + 11'd1;
  end

  // A same-slot pass waits for the older one, because its acquisition reads
  // would meet the older pass's reads on the same sample banks. Only W = 8
  // has the hold, so at other window counts a D1 also waits until C has read
  // every stripe of its slot.
  assign can_take = !context_valid[fresh] &&
                    (!context_valid[newest] ||
                     (context_tau[newest] >= 11'(SPAN) && context_sslot[newest] != pass_sslot)) &&
                    (WINDOWS == 8 || pass_d2 || release_xslot != pass_xslot || release_stripes >= 6'd30);
  assign pass_take = pass_valid && sphase == 5'd0 && can_take && !hold;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      context_valid[0] <= 1'b0;
      context_valid[1] <= 1'b0;
      newest           <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (context_valid[c] && context_tau[c] == 11'(T_PASS_DONE))
          context_valid[c] <= 1'b0;
      end
      if (pass_take) begin
        context_valid[fresh] <= 1'b1;
        newest               <= fresh;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    for (int c = 0; c < 2; c++)
      context_tau[c] <= context_next[c];
    if (pass_take) begin
      context_tau[fresh]   <= 11'd1;
      context_d2[fresh]    <= pass_d2;
      context_sslot[fresh] <= pass_sslot;
      context_xslot[fresh] <= pass_xslot;
    end
  end

  // ==========================================================================
  // Expected samples e(i, j), three stages after pass_take
  // ==========================================================================

  logic [3:0]         setup_level;
  logic [4:0]         setup_h1;
  logic signed [9:0]  setup_product;
  logic signed [6:0]  level_term [4];
  logic signed [6:0]  memory_term [4];
  logic               setup_stage [3];
  logic               setup_context;

  always_ff @(posedge control_clk) begin
    if (pass_take) begin
      setup_level   <= pass_level;
      setup_h1      <= pass_h1;
      setup_context <= fresh;
    end
    setup_product  <= $signed({1'b0, setup_level}) * $signed(setup_h1);
    level_term[0]  <= -7'sd3 * $signed({3'b000, setup_level});
    level_term[1]  <= -$signed({3'b000, setup_level});
    level_term[2]  <=  $signed({3'b000, setup_level});
    level_term[3]  <=  7'sd3 * $signed({3'b000, setup_level});
    memory_term[0] <= 7'((-12'sd3 * 12'(setup_product)) >>> 4);
    memory_term[1] <= 7'((-12'sd1 * 12'(setup_product)) >>> 4);
    memory_term[2] <= 7'(12'(setup_product) >>> 4);
    memory_term[3] <= 7'((12'sd3 * 12'(setup_product)) >>> 4);
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      setup_stage[0] <= 1'b0;
      setup_stage[1] <= 1'b0;
      setup_stage[2] <= 1'b0;
    end else begin
      setup_stage[0] <= pass_take;
      setup_stage[1] <= setup_stage[0];
      setup_stage[2] <= setup_stage[1];
    end
  end

  // Values beyond the 7-bit range are clipped, which leaves every channel
  // metric at 15 as before because samples stay within -32..31
  for (genvar i = 0; i < 4; i++) begin : g_level
    for (genvar j = 0; j < 4; j++) begin : g_memory
      logic signed [7:0] sum;
      logic [6:0]        clipped;

      assign sum     = 8'(level_term[i]) + 8'(memory_term[j]);
      assign clipped = (sum > 8'sd63) ? 7'd63 : (sum < -8'sd64) ? 7'h40 : sum[6:0];

      always_ff @(posedge control_clk) begin
        if (setup_stage[2])
          context_expected[setup_context][7*(4*i+j) +: 7] <= clipped;
      end
    end
  end

  // ==========================================================================
  // Unit schedule
  // ==========================================================================

  logic         acquire_enable;
  logic         acquire_clear;
  logic         window_enable;
  logic         forward_start;
  logic         start_zero;
  logic         forward_apriori;
  logic         backward_apriori;
  logic [3:0]   unit_context;
  logic         metric_ce;
  logic         metric_we;
  logic [5:0]   metric_addr;

  logic [3:0]   unit_hit      [2];
  logic [1:0]   apriori_hit   [2];
  logic         write_hit     [2];
  logic         read_hit      [2];
  logic [5:0]   write_addr    [2];
  logic [5:0]   read_addr_ram [2];
  logic         clear_hit     [2];
  logic         start_hit     [2];
  logic         zero_hit      [2];
  logic         acquire_hit   [2];

  for (genvar c = 0; c < 2; c++) begin : g_unit
    logic signed [11:0] write_time;
    logic signed [11:0] read_time;
    logic               half_flip;

    assign write_time = 12'(context_next[c]) - 12'(T_WRITE);
    assign read_time  = 12'(context_next[c]) - 12'(T_READ);
    assign half_flip  = HALF_FLIP && c == 1;

    always_comb begin
      unit_hit[c][0] = context_valid[c] && context_next[c] <= 11'(T_FORWARD_START);
      unit_hit[c][1] = context_valid[c] && context_next[c] >= 11'(T_FORWARD_BMU)  && context_next[c] < 11'(T_FORWARD_BMU + SPAN);
      unit_hit[c][2] = context_valid[c] && context_next[c] >= 11'(T_BACQ_BMU)     && context_next[c] < 11'(T_BACQ_BMU + SPAN);
      unit_hit[c][3] = context_valid[c] && context_next[c] >= 11'(T_BACKWARD_BMU) && context_next[c] < 11'(T_BACKWARD_BMU + SPAN);
    end

    // A-priori costs are registered one cycle ahead of the branch metrics
    always_comb begin
      apriori_hit[c][0] = context_valid[c] && context_d2[c] &&
                          context_next[c] >= 11'(T_FORWARD_BMU - 1) && context_next[c] < 11'(T_FORWARD_BMU - 1 + SPAN);
      apriori_hit[c][1] = context_valid[c] && context_d2[c] &&
                          context_next[c] >= 11'(T_BACKWARD_BMU - 1) && context_next[c] < 11'(T_BACKWARD_BMU - 1 + SPAN);
    end

    assign write_hit[c]     = context_valid[c] && write_time >= 0 && write_time < 12'sd0 + 12'(SPAN) && !write_time[0];
    assign read_hit[c]      = context_valid[c] && read_time  >= 0 && read_time  < 12'sd0 + 12'(SPAN) && !read_time[0];
    assign write_addr[c]    = {1'b0, write_time[5] ^ half_flip, write_time[4:1]};
    assign read_addr_ram[c] = {1'b0, read_time[5] ^ half_flip, ~read_time[4:1]};
    assign clear_hit[c]     = context_valid[c] && context_next[c] == 11'(T_ACQUIRE_CLEAR);
    assign start_hit[c]     = context_valid[c] && context_next[c] == 11'(T_FORWARD_START);
    assign zero_hit[c]      = context_valid[c] && context_next[c] == 11'(T_BACQ_END + 32 * sub_count(WINDOWS - 1));
    assign acquire_hit[c]   = context_valid[c] && context_next[c] <= 11'(T_FORWARD_START);
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      window_enable  <= 1'b0;
      acquire_enable <= 1'b0;
      acquire_clear  <= 1'b0;
      forward_start  <= 1'b0;
      start_zero     <= 1'b0;
      metric_ce      <= 1'b0;
      metric_we      <= 1'b0;
    end else begin
      window_enable  <= pass_take || context_valid[0] || context_valid[1];
      acquire_enable <= pass_take || acquire_hit[0] || acquire_hit[1];
      acquire_clear  <= clear_hit[0] || clear_hit[1];
      forward_start  <= start_hit[0] || start_hit[1];
      start_zero     <= zero_hit[0] || zero_hit[1];
      metric_ce      <= write_hit[0] || write_hit[1] || read_hit[0] || read_hit[1];
      metric_we      <= write_hit[0] || write_hit[1];
    end
  end

  always_ff @(posedge control_clk) begin
    if (write_hit[0])
      metric_addr <= write_addr[0];
    else if (write_hit[1])
      metric_addr <= write_addr[1];
    else if (read_hit[0])
      metric_addr <= read_addr_ram[0];
    else
      metric_addr <= read_addr_ram[1];
  end

  // Context of each unit: 0 acquisition, 1 forward, 2 backward acquisition,
  // 3 backward. A unit keeps its context between passes.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      unit_context     <= 4'd0;
      forward_apriori  <= 1'b0;
      backward_apriori <= 1'b0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (unit_hit[1][u])
          unit_context[u] <= 1'b1;
        else if (unit_hit[0][u])
          unit_context[u] <= 1'b0;
      end
      forward_apriori  <= apriori_hit[0][0] || apriori_hit[1][0];
      backward_apriori <= apriori_hit[0][1] || apriori_hit[1][1];
    end
  end

  logic [111:0] expected_unit [4];

  for (genvar u = 0; u < 4; u++) begin : g_expected
    assign expected_unit[u] = context_expected[unit_context[u]];
  end

  // ==========================================================================
  // Sample read schedule
  // ==========================================================================

  // Arrival phases (read data on the bus) for window w:
  //   forward      even word 10 - w, odd word 26 - w
  //   acquisition  even word 10 - w, odd word 26 - w, windows 1 and up
  //   backward     odd word 13 - 2w, even word 29 - 2w
  //   backward acq odd word 12 - 2w, even word 28 - 2w
  // A request is looked up three cycles ahead of its arrival, registered,
  // completed with its address and registered again onto the bank pins.
  // The schedule keeps the forward and backward buses on opposite banks of a
  // slot in every cycle.
  logic [4:0]  arrival;
  logic        forward_slot_hit;
  logic [2:0]  forward_window;
  logic        forward_odd;
  logic        backward_is_bwd;
  logic [2:0]  backward_window;
  logic        backward_odd;
  logic [3:0]  backward_reach;

  assign arrival = sphase + 5'd3;

  always_comb begin
    forward_slot_hit = 1'b0;
    forward_window   = 3'd0;
    forward_odd      = 1'b0;
    if (arrival >= 5'd3 && arrival <= 5'd10) begin
      forward_slot_hit = 1'b1;
      forward_window   = 3'(5'd10 - arrival);
    end else if (arrival >= 5'd19 && arrival <= 5'd26) begin
      forward_slot_hit = 1'b1;
      forward_window   = 3'(5'd26 - arrival);
      forward_odd      = 1'b1;
    end

    backward_is_bwd = arrival[0];
    backward_odd    = !(arrival >= 5'd14 && arrival <= 5'd29);
    if (backward_odd)
      backward_reach = 4'((arrival[0] ? 5'd13 : 5'd12) - arrival);
    else
      backward_reach = 4'((arrival[0] ? 5'd29 : 5'd28) - arrival);
    backward_window = backward_reach[3:1];
  end

  // The sub-window of a word follows from the time its first sample is due,
  // tau + 4 + extra here. Context times are multiples of 32 plus sphase, so
  // only the slot count tau[10:5] takes part in the sums.
  logic signed [11:0] forward_shift;
  logic signed [11:0] acquire_shift;
  logic signed [11:0] backward_shift;

  always_comb begin
    forward_shift  = (12'(sphase) + 12'(forward_window) - 12'sd39 - (forward_odd ? 12'sd16 : 12'sd0)) >>> 5;
    acquire_shift  = 12'(sphase) + 12'(forward_window) - 12'sd7 - (forward_odd ? 12'sd16 : 12'sd0);
    backward_shift = (12'(sphase) + 12'(2 * backward_window) - (backward_is_bwd ? 12'sd74 : 12'sd9) -
                      (backward_odd ? 12'sd0 : 12'sd16)) >>> 5;
  end

  logic       forward_req_hit  [2];
  logic [6:0] forward_req_sub  [2];
  logic       acquire_req_hit  [2];
  logic       backward_req_hit [2];
  logic [6:0] backward_req_sub [2];

  for (genvar c = 0; c < 2; c++) begin : g_request
    logic [6:0] slot_count;
    logic [6:0] count;

    assign slot_count          = {1'b0, context_tau[c][10:5]};
    assign forward_req_sub[c]  = slot_count + 7'(forward_shift);
    assign backward_req_sub[c] = slot_count + 7'(backward_shift);
    assign count               = count_table[backward_window];

    assign forward_req_hit[c] = context_valid[c] && forward_slot_hit && 32'(forward_window) < WINDOWS &&
                                !forward_req_sub[c][6] && forward_req_sub[c] < count_table[forward_window];
    assign acquire_req_hit[c] = context_valid[c] && forward_slot_hit && forward_window != 3'd0 &&
                                32'(forward_window) < WINDOWS && slot_count == 7'd0 && acquire_shift == 12'sd0;

    // The backward acquisition of a window's last sub-window reads the next
    // window's first one, and the frame's last sub-window has none
    always_comb begin
      if (32'(backward_window) >= WINDOWS || backward_req_sub[c][6] || !context_valid[c])
        backward_req_hit[c] = 1'b0;
      else if (backward_is_bwd)
        backward_req_hit[c] = backward_req_sub[c] < count;
      else
        backward_req_hit[c] = backward_req_sub[c] != 7'd0 &&
                              (backward_req_sub[c] < count ||
                               (backward_req_sub[c] == count && 32'(backward_window) != WINDOWS - 1));
    end
  end

  // Lookup stage
  logic [2:0] lookup_valid;
  logic [2:0] lookup_window [2];
  logic [6:0] lookup_sub    [2];
  logic [1:0] lookup_slot   [3];
  logic [1:0] lookup_odd;

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      lookup_valid <= 3'd0;
    else
      lookup_valid <= {acquire_req_hit[0] || acquire_req_hit[1],
                       backward_req_hit[0] || backward_req_hit[1],
                       forward_req_hit[0] || forward_req_hit[1]};
  end

  always_ff @(posedge control_clk) begin
    lookup_window[0] <= forward_window;
    lookup_sub[0]    <= forward_req_hit[1] ? forward_req_sub[1] : forward_req_sub[0];
    lookup_slot[0]   <= forward_req_hit[1] ? context_sslot[1] : context_sslot[0];
    lookup_window[1] <= backward_window;
    lookup_sub[1]    <= backward_req_hit[1] ? backward_req_sub[1] : backward_req_sub[0];
    lookup_slot[1]   <= backward_req_hit[1] ? context_sslot[1] : context_sslot[0];
    lookup_slot[2]   <= acquire_req_hit[1] ? context_sslot[1] : context_sslot[0];
    lookup_odd       <= {backward_odd, forward_odd};
  end

  // Request stage
  logic [2:0] read_request;

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      read_request <= 3'd0;
    else
      read_request <= lookup_valid;
  end

  assign read_valid = read_request & {3{!hold_block}};

  always_ff @(posedge control_clk) begin
    for (int b = 0; b < 2; b++) begin
      read_bank[3*b +: 3] <= {lookup_slot[b], lookup_odd[b]};
      read_addr[8*b +: 8] <= start_table[lookup_window[b]] + {lookup_sub[b][6], lookup_sub[b]};
    end

    // The acquisition read takes the row before the forward stream's start
    read_bank[8:6]   <= {lookup_slot[2], lookup_odd[0]};
    read_addr[23:16] <= start_table[lookup_window[0]] - 8'd1;
  end

  // ==========================================================================
  // Extrinsic requests
  // ==========================================================================

  // Presented at tphase 7 (forward a-priori), 2 (backward a-priori) and
  // 5 (LLR tile), one cycle ahead of the bank phase. The tile is looked up
  // two cycles ahead of presentation.
  logic [2:0]         present_phase;
  logic signed [11:0] tile_shift;
  logic               tile_apriori;
  logic               tile_hit  [2];
  logic [6:0]         tile_sub  [2];
  logic [1:0]         tile_quad;

  assign present_phase = sphase[2:0] + 3'd2;

  always_comb begin
    tile_apriori = 1'b1;
    tile_quad    = 2'd0;
    case (present_phase)
      3'd7: begin
        tile_shift = 12'(sphase) + 12'sd2 - 12'(T_APRIORI_FWD);
        tile_quad  = tile_shift[4:3];
      end
      3'd2: begin
        tile_shift = 12'(sphase) + 12'sd2 - 12'(T_APRIORI_BWD);
        tile_quad  = ~tile_shift[4:3];
      end
      3'd5: begin
        tile_shift   = 12'(sphase) + 12'sd2 - 12'(T_LLR_WRITE);
        tile_quad    = ~tile_shift[4:3];
        tile_apriori = 1'b0;
      end
      default: begin
        tile_shift   = 12'sd0;
        tile_apriori = 1'b0;
      end
    endcase
  end

  for (genvar c = 0; c < 2; c++) begin : g_tile
    logic signed [11:0] slot_shift;

    assign slot_shift  = tile_shift >>> 5;
    assign tile_sub[c] = {1'b0, context_tau[c][10:5]} + 7'(slot_shift);
    assign tile_hit[c] = context_valid[c] && (present_phase == 3'd5 || (tile_apriori && context_d2[c])) &&
                         (present_phase == 3'd7 || present_phase == 3'd2 || present_phase == 3'd5) &&
                         !tile_sub[c][6] && tile_sub[c] < 7'(SUBS);
  end

  logic       tile_any;
  logic [6:0] tile_sub_chosen;
  logic [1:0] tile_quad_chosen;
  logic       tile_xslot;
  logic       tile_write;

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      tile_any <= 1'b0;
    else
      tile_any <= tile_hit[0] || tile_hit[1];
  end

  always_ff @(posedge control_clk) begin
    tile_sub_chosen  <= tile_hit[1] ? tile_sub[1] : tile_sub[0];
    tile_quad_chosen <= tile_quad;
    tile_xslot       <= tile_hit[1] ? context_xslot[1] : context_xslot[0];
    tile_write       <= present_phase == 3'd5;
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_xreq
    logic [7:0] global_sub;
    logic [9:0] tile;
    logic [4:0] row;
    logic [4:0] column;

    assign global_sub = 8'(sub_start(w)) + {1'b0, tile_sub_chosen};
    assign tile       = {global_sub, tile_quad_chosen};
    assign row        = tile[9:5];
    assign column     = tile[4:0];

    always_ff @(posedge control_clk) begin
      if (!rst_n)
        xreq_valid[w] <= 1'b0;
      else
        xreq_valid[w] <= tile_any && tile_sub_chosen < 7'(sub_count(w));
    end

    always_ff @(posedge control_clk) begin
      xreq_we[w]          <= tile_write;
      xreq_bank[3*w +: 3] <= row[2:0] + column[2:0] + {1'b0, row[4:3]};
      xreq_addr[8*w +: 8] <= {tile_xslot, row, column[4:3]};
    end
  end

  // ==========================================================================
  // Progress
  // ==========================================================================

  logic [2:0] rows_count [2];
  logic       d1_hit     [2];
  logic       oldest_d1;
  logic       fwd_pulse;
  logic       done_pulse;

  // A pulse register keeps its value through a hold, so it is shown once,
  // in the cycle the detector resumes
  assign fwd_done  = fwd_pulse && !hold;
  assign pass_done = done_pulse && !hold;

  for (genvar c = 0; c < 2; c++) begin : g_rows
    always_comb begin
      rows_count[c] = 3'd0;
      if (WINDOWS == 8) begin
        for (int j = 0; j < 4; j++) begin
          if (context_next[c] >= 11'(T_ROWS_FIRST + 256 * j))
            rows_count[c] = 3'(j + 1);
        end
      end
    end
    assign d1_hit[c] = context_valid[c] && !context_d2[c];
  end

  assign oldest_d1 = (d1_hit[0] && d1_hit[1]) ? (context_tau[1] > context_tau[0]) : d1_hit[1];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      fwd_pulse       <= 1'b0;
      done_pulse      <= 1'b0;
      rows_done       <= 3'd4;
      rows_xslot      <= 1'b0;
    end else begin
      fwd_pulse  <= (context_valid[0] && context_next[0] == 11'(T_SLOT_RELEASE)) ||
                    (context_valid[1] && context_next[1] == 11'(T_SLOT_RELEASE));
      done_pulse <= (context_valid[0] && context_next[0] == 11'(T_PASS_DONE)) ||
                    (context_valid[1] && context_next[1] == 11'(T_PASS_DONE));
      if (pass_take && !pass_d2 && !d1_hit[0] && !d1_hit[1]) begin
        rows_done  <= 3'd0;
        rows_xslot <= pass_xslot;
      end else if (d1_hit[0] || d1_hit[1]) begin
        rows_done  <= rows_count[oldest_d1];
        rows_xslot <= context_xslot[oldest_d1];
      end else begin
        rows_done  <= 3'd4;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      fwd_done_sslot  <= 2'd0;
      pass_done_d2    <= 1'b0;
      pass_done_xslot <= 1'b0;
    end else begin
      fwd_done_sslot  <= (context_valid[1] && context_next[1] == 11'(T_SLOT_RELEASE)) ? context_sslot[1] : context_sslot[0];
      pass_done_d2    <= (context_valid[1] && context_next[1] == 11'(T_PASS_DONE)) ? context_d2[1] : context_d2[0];
      pass_done_xslot <= (context_valid[1] && context_next[1] == 11'(T_PASS_DONE)) ? context_xslot[1] : context_xslot[0];
    end
  end

  // ==========================================================================
  // Stripe release hold
  // ==========================================================================

  // In pass slot s (tau 32s to 32s + 31) the LLR writes reach the banks for
  // quads 2 to 0 of sub-window s - 3 and quad 3 of sub-window s - 2. Quad q
  // of sub-window t is column stripe 4 * (t mod 8) + q. Each group needs the
  // release count past its highest stripe below 30, because C never reads
  // stripes 30 and 31. The bounds are loaded on sphase 30 of the slot before
  // and stay frozen with the detector, so a held slot is judged again on the
  // same bounds.
  logic       need_active [2];
  logic [4:0] need_old    [2];
  logic [2:0] need_new    [2];   // bound in groups of four stripes
  logic       hold_next;

  for (genvar c = 0; c < 2; c++) begin : g_need
    logic [6:0] older;
    logic [6:0] newer;

    assign older = {1'b0, context_tau[c][10:5]} - 7'd2;
    assign newer = {1'b0, context_tau[c][10:5]} - 7'd1;

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        need_active[c] <= 1'b0;
      end else if (sphase == 5'd30) begin
        need_active[c] <= WINDOWS == 8 && context_valid[c] && !context_d2[c];
      end
    end

    always_ff @(posedge control_clk) begin
      if (sphase == 5'd30) begin
        if (older > 7'd31)
          need_old[c] <= 5'd0;
        else if (older[2:0] == 3'd7)
          need_old[c] <= 5'd30;
        else
          need_old[c] <= {older[2:0], 2'b11};
        if (newer > 7'd31 || newer[2:0] == 3'd7)
          need_new[c] <= 3'd0;
        else
          need_new[c] <= newer[2:0] + 3'd1;
      end
    end
  end

  // Decided on sphase 31 for the whole coming slot. The request side stops
  // from the next cycle (hold), the response side and the windows one cycle
  // later (hold_late), because the reads in flight land one cycle after
  // their request. The bank pins are blocked for the cycles in between, and
  // the request held at the pins is issued again when the detector resumes.
  always_comb begin
    hold_next = hold;
    if (sphase == 5'd31) begin
      hold_next = 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (need_active[c] && context_xslot[c] == release_xslot &&
            (release_stripes < {1'b0, need_old[c]} || release_stripes < {1'b0, need_new[c], 2'b00}))
          hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold       <= 1'b0;
      hold_late  <= 1'b0;
      hold_block <= 1'b0;
    end else begin
      hold       <= hold_next;
      hold_late  <= hold;
      hold_block <= hold_next && hold;
    end
  end

  // ==========================================================================
  // Window engines
  // ==========================================================================

  for (genvar w = 0; w < WINDOWS; w++) begin : u_win
    teq_win #(
      .WINDOW (w)
    ) u_win (
      .clk                       (clk),
      .scan_en                   (scan_en),
      .enable                    (window_enable && !hold_late),
      .acquire_enable            (acquire_enable && !hold_late),
      .sphase                    (sphase),
      .acquire_clear             (acquire_clear),
      .forward_start             (forward_start),
      .start_zero                (w == WINDOWS - 1 ? start_zero : 1'b0),
      .forward_apriori           (forward_apriori),
      .backward_apriori          (backward_apriori),
      .expected_acquire          (expected_unit[0]),
      .expected_forward          (expected_unit[1]),
      .expected_backward_acquire (expected_unit[2]),
      .expected_backward         (expected_unit[3]),
      .metric_ce                 (metric_ce),
      .metric_we                 (metric_we),
      .metric_addr               (metric_addr),
      .forward_word              (read_data[95:0]),
      .backward_word             (read_data[191:96]),
      .acquire_word              (read_data[287:192]),
      .apriori_tile              (xrsp_data[80*w +: 80]),
      .llr_tile                  (xreq_wdata[80*w +: 80])
    );
  end

endmodule
