// ----------------------------------------------------------------------------
// walleye_teq_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module walleye_teq_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          CASES            = 32;
  localparam int          BEATS_IN         = 1024;
  localparam int          BEATS_OUT        = 900;
  localparam int          STRIPES          = 30;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CHANNEL     = 16'h0004;
  localparam logic [15:0] ADDR_DECODER     = 16'h0008;
  localparam logic [15:0] ADDR_FRAMES_IN   = 16'h000C;
  localparam logic [15:0] ADDR_FRAMES_OUT  = 16'h0010;
  localparam logic [15:0] ADDR_SOF_ERRORS  = 16'h0014;
  localparam logic [15:0] ADDR_STATUS      = 16'h0018;

  localparam logic [31:0] ID_VALUE         = 32'h5445_5131;
  localparam logic [31:0] CHANNEL_MASK     = 32'h0000_1F0F;
  localparam logic [31:0] DECODER_MASK     = 32'h0000_0F03;
  localparam logic [31:0] CHANNEL_RESET    = 32'h0000_0606;
  localparam logic [31:0] DECODER_RESET    = 32'h0000_0601;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0001;

  localparam int          RESET_REG_PERIODS  = 3;     // minimum reset, with RESET_CORE_PERIODS
  localparam int          RESET_CORE_PERIODS = 3;
  localparam int          SETTLE_WRITE     = 12;      // clk_reg periods
  localparam int          SETTLE_RESET     = 12;      // clk_reg periods
  localparam real         CORE_START_NS    = 30.0;    // frame start taken after rst_core_n
  localparam int          REG_FIRST_EDGE   = 3;       // first access after rst_reg_n
  localparam int          SNAPSHOT_AGE     = 8;       // clk_reg periods
  localparam int          CLEARED_EDGE     = 5;       // read edge after rst_core_n falls, counters at 0
  localparam int          STEADY_FRAME     = 6;       // first frame of the throughput figure
  localparam int          HALF_RATE_FRAME  = 2;       // first frame of the half-rate checks
  localparam int          GOAL_CYCLES      = 2048;
  localparam int          REG_TIMEOUT      = 400;     // clk_reg periods
  localparam int          STALL_LIMIT      = 40000;   // clk_core cycles
  localparam int          SWEEP_CYCLES     = 40;      // clk_core cycles after reg_req

  localparam int          OFFER_FULL       = 0;
  localparam int          OFFER_HALF       = 1;
  localparam int          OFFER_RANDOM     = 2;
  localparam int          OFFER_BURSTS     = 3;

  localparam int          READY_ALWAYS     = 0;
  localparam int          READY_RANDOM     = 1;
  localparam int          READY_BURSTS     = 2;
  localparam int          READY_LONG       = 3;

  localparam int          STREAM_FRAMES    = 40;
  localparam int          STRAY_STARTS     = 3;       // most smp_sof beats inside one frame
  localparam int          RACE_FRAMES      = 12;
  localparam int          RESET_ROUNDS     = 6;
  localparam int          DESIGNS          = 3;       // designed frames, numbered from CASES

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        smp_valid;
  logic        smp_ready;
  logic        smp_sof;
  logic [47:0] smp_data;
  logic        dec_valid;
  logic        dec_ready;
  logic        dec_sof;
  logic [15:0] dec_data;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  walleye_teq dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_sof    (smp_sof),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_sof    (dec_sof),
    .dec_data   (dec_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic              sof;
    logic [47:0]       data;
    logic signed [7:0] tag;      // case number, -1 for random beats
    logic [10:0]       index;
  } beat_t;

  // vectors, bit 48, 16 or 32 set marks a word the file did not fill
  logic [48:0] sample_mem   [CASES*BEATS_IN];
  logic [16:0] decision_mem [CASES*BEATS_OUT];
  logic [32:0] config_mem   [CASES*2];
  logic [31:0] case_channel [CASES+DESIGNS];
  logic [31:0] case_decoder [CASES+DESIGNS];

  // designed frames
  int          syndrome_table [128];
  bit          design_code [128][128];
  logic [5:0]  design_samples [BEATS_IN*8];
  logic [15:0] design_decisions [DESIGNS][BEATS_OUT];

  // run control
  string       test_name;
  int          seed;
  longint      max_cycles;
  real         core_period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         core_drive_ns;
  real         reg_period_ns;
  real         reg_drive_ns;
  bit          clocks_on   = 1'b0;
  bit          failed      = 1'b0;
  longint      core_cycle  = 0;
  longint      progress_cycle;

  // judging starts when a reset has acted
  bit          core_judged = 1'b0;
  bit          reg_judged  = 1'b0;
  int          core_reset_edges;

  // sample driver
  beat_t       beat_queue [$];
  int          pushed_cases [$];
  int          offer_mode;
  int          offer_percent;
  longint      offer_change_cycle;
  bit          sof_pending;
  bit          queue_flushed;
  bit          half_check;
  bit          frame_closed;
  int          half_stalls;
  int          half_first_frame;
  int          inside_stalls;

  // input framing model
  bit          frame_open;
  int          open_beats;
  int          open_case;
  int          frames_opened;
  longint      sof_cycles [$];

  // decision scoreboard
  int          frame_case [$];
  int          frame_number [$];
  longint      out_cycles [$];
  int          out_beat;
  int          frames_done;
  int          frames_checked;
  int          frames_lost;
  int          ready_mode;
  int          ready_percent;
  longint      ready_change_cycle;
  bit          dec_held;
  logic [15:0] held_data;
  logic        held_sof;

  // counters as the design must report them since the last core reset
  int          frames_in_model;
  int          frames_out_model;
  int          sof_errors_model;

  // register model and configuration windows
  logic [31:0] reg_channel;
  logic [31:0] reg_decoder;
  bit          reg_lock;
  bit          cfg_lock;
  int          cfg_busy;
  bit          reg_reset_active;
  int          reg_epoch;
  int          ack_edges;
  real         cfg_settle_ns;
  real         last_ack_ns;
  real         reg_release_ns;
  real         core_release_ns;
  real         core_fall_ns;
  real         last_count_ns;
  real         min_margin_periods;
  bit          reg_prev_valid;
  logic        reg_prev_req;
  logic        reg_prev_ack;
  logic [31:0] reg_prev_rdata;

  // ==========================================================================
  // Failure and waits
  // ==========================================================================

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, clk_core cycle %0d, %0.3f ns)", reason, test_name, core_cycle, $realtime);
    end
    $finish;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  task automatic load_vectors();
    string path;

    foreach (sample_mem[i])
      sample_mem[i] = {1'b1, 48'h0};
    foreach (decision_mem[i])
      decision_mem[i] = {1'b1, 16'h0};
    foreach (config_mem[i])
      config_mem[i] = {1'b1, 32'h0};

    for (int c = 0; c < CASES; c++) begin
      path = $sformatf("tests/cases/f%02d_samples.hex", c);
      $readmemh(path, sample_mem, c * BEATS_IN, c * BEATS_IN + BEATS_IN - 1);
      path = $sformatf("tests/cases/f%02d_decisions.hex", c);
      $readmemh(path, decision_mem, c * BEATS_OUT, c * BEATS_OUT + BEATS_OUT - 1);
      path = $sformatf("tests/cases/f%02d_config.hex", c);
      $readmemh(path, config_mem, c * 2, c * 2 + 1);
    end

    // A missing or short file only warns in the simulator, so every word is checked here
    foreach (sample_mem[i])
      if (sample_mem[i][48] !== 1'b0)
        fail($sformatf("vectors: f%02d_samples.hex is missing or has no beat %0d", i / BEATS_IN, i % BEATS_IN));
    foreach (decision_mem[i])
      if (decision_mem[i][16] !== 1'b0)
        fail($sformatf("vectors: f%02d_decisions.hex is missing or has no beat %0d", i / BEATS_OUT, i % BEATS_OUT));
    foreach (config_mem[i])
      if (config_mem[i][32] !== 1'b0)
        fail($sformatf("vectors: f%02d_config.hex is missing or short", i / 2));

    for (int c = 0; c < CASES; c++) begin
      case_channel[c] = config_mem[2 * c][31:0] & CHANNEL_MASK;
      case_decoder[c] = config_mem[2 * c + 1][31:0] & DECODER_MASK;
      if (case_channel[c] != config_mem[2 * c][31:0] || case_decoder[c] != config_mem[2 * c + 1][31:0])
        fail($sformatf("vectors: f%02d_config.hex sets bits outside the register fields", c));
    end
  endtask

  function automatic bit config_is(int c, logic [31:0] channel, logic [31:0] decoder);
    return case_channel[c] == channel && case_decoder[c] == decoder;
  endfunction

  function automatic int pick_case(bit reset_config);
    int choices [$];
    for (int c = 0; c < CASES; c++)
      if (config_is(c, CHANNEL_RESET, DECODER_RESET) == reset_config)
        choices.push_back(c);
    if (choices.size() == 0)
      fail("vectors: no case with the wanted configuration");
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int case_for_registers();
    int choices [$];
    for (int c = 0; c < CASES; c++)
      if (config_is(c, reg_channel, reg_decoder))
        choices.push_back(c);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_low_ns);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin : reg_clock
    clk_reg = 1'b0;
    wait (clocks_on);
    #(($urandom_range(999) / 1000.0) * reg_period_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
    end
  end

  // ==========================================================================
  // Sample driver and framing model
  // ==========================================================================

  function automatic bit frame_start(beat_t beat);
    return beat.sof && beat.tag >= 0 && beat.index == 0;
  endfunction

  function automatic bit sof_allowed();
    return cfg_busy == 0 && !reg_reset_active && $realtime + core_period_ns >= cfg_settle_ns;
  endfunction

  function automatic void open_frame(beat_t beat);
    int  c;
    real margin;

    c = frame_start(beat) ? int'(beat.tag) : -1;
    frame_open = 1;
    open_beats = 1;
    open_case  = c;
    frames_in_model++;
    last_count_ns = $realtime;
    sof_cycles.push_back(core_cycle);

    if (c >= 0) begin
      if (pushed_cases.size() == 0 || pushed_cases[0] != c)
        fail($sformatf("bench: frame f%02d opened out of order", c));
      pushed_cases.delete(0);
      if (!config_is(c, reg_channel, reg_decoder))
        fail($sformatf("bench: f%02d started under CHANNEL %08h DECODER %08h, which has no expected file",
                       c, reg_channel, reg_decoder));
      if (cfg_busy != 0 || reg_reset_active || $realtime < cfg_settle_ns)
        fail($sformatf("bench: f%02d started inside a configuration window", c));
      margin = ($realtime - last_ack_ns) / reg_period_ns;
      if (margin < min_margin_periods)
        min_margin_periods = margin;
    end

    frame_case.push_back(c);
    frame_number.push_back(frames_opened);
    frames_opened++;
  endfunction

  function automatic void accept_beat(beat_t beat);
    if (!frame_open) begin
      if (beat.sof)
        open_frame(beat);
      else if (beat.tag >= 0)
        fail($sformatf("bench: beat %0d of f%02d arrived with no frame open", beat.index, beat.tag));
      return;
    end

    open_beats++;
    if (beat.sof) begin
      sof_errors_model++;
      last_count_ns = $realtime;
    end
    if (beat.tag >= 0 && beat.index == 0)
      fail($sformatf("bench: f%02d began inside an open frame", beat.tag));
    if (open_case >= 0 && (beat.tag != open_case || beat.index != open_beats - 1))
      fail($sformatf("bench: beat order broken in f%02d", open_case));
    if (open_beats == BEATS_IN) begin
      frame_open   = 0;
      frame_closed = 1;
    end
  endfunction

  always @(posedge clk_core) begin : sample_driver
    bit    taken;
    bit    offer;
    beat_t head;
    logic  ready_seen;
    logic  reset_seen;

    taken = smp_valid === 1'b1 && smp_ready === 1'b1 && rst_core_n === 1'b1;

    // The last word of a frame is written one cycle after its last beat at the earliest
    if (frame_closed && smp_ready === 1'b1 && rst_core_n === 1'b1)
      fail("smp_ready high in the cycle after the last beat of a frame");
    frame_closed = 1'b0;

    if (half_check && smp_valid === 1'b1 && smp_ready !== 1'b1 && rst_core_n === 1'b1) begin
      if (half_stalls == 0)
        half_first_frame = frames_opened;
      half_stalls++;
    end

    if (frame_open && smp_valid === 1'b1 && smp_ready !== 1'b1 && rst_core_n === 1'b1)
      inside_stalls++;

    if (taken) begin
      if (beat_queue.size() == 0)
        fail("bench: accepted beat with an empty queue");
      accept_beat(beat_queue[0]);
      beat_queue.delete(0);
      progress_cycle = core_cycle;
    end

    if (offer_mode == OFFER_BURSTS && core_cycle >= offer_change_cycle) begin
      case ($urandom_range(5))
        0:       offer_percent = 0;
        1:       offer_percent = 30;
        2:       offer_percent = 45;
        3:       offer_percent = 55;
        default: offer_percent = 100;
      endcase
      offer_change_cycle = core_cycle + $urandom_range(3000, 20);
    end

    offer = 1'b0;
    head  = '0;
    if (beat_queue.size() > 0) begin
      head = beat_queue[0];
      if (smp_valid === 1'b1 && !taken && !queue_flushed)
        offer = 1'b1;
      else if (offer_mode == OFFER_FULL)
        offer = 1'b1;
      else if (offer_mode == OFFER_HALF)
        offer = !taken;
      else
        offer = $urandom_range(99) < offer_percent;
      if (offer && frame_start(head) && !sof_pending)
        offer = sof_allowed();
    end
    sof_pending   = offer && frame_start(head);
    queue_flushed = 1'b0;

    // Inputs change after the edge to avoid races with gated clocks inside the design
    #(core_drive_ns);
    ready_seen = smp_ready;
    reset_seen = rst_core_n;
    smp_valid  = offer;
    smp_sof    = offer ? head.sof : 1'($urandom_range(1));
    smp_data   = offer ? head.data : 48'({$urandom, $urandom});

    // smp_ready must not follow the new inputs within the cycle
    #(0.3 * core_period_ns);
    if (core_judged && reset_seen === 1'b1 && rst_core_n === 1'b1 && smp_ready !== ready_seen)
      fail("smp_ready changed with smp_valid, smp_sof or smp_data in the same cycle");
  end

  function automatic void push_beat(logic sof, logic [47:0] data, int tag, int index);
    beat_t beat;
    beat.sof   = sof;
    beat.data  = data;
    beat.tag   = 8'(tag);
    beat.index = 11'(index);
    beat_queue.push_back(beat);
  endfunction

  function automatic void push_random(int beats, int sof_one_in);
    for (int i = 0; i < beats; i++)
      push_beat(sof_one_in > 0 && $urandom_range(sof_one_in - 1) == 0, 48'({$urandom, $urandom}), -1, 0);
  endfunction

  // ==========================================================================
  // Decision checker and output protocol
  // ==========================================================================

  function automatic void check_beat();
    int          c;
    logic [15:0] want;

    if (frame_case.size() == 0)
      fail($sformatf("decision beat %04h with no frame in flight", dec_data));
    c = frame_case[0];
    if (out_beat == 0)
      out_cycles.push_back(core_cycle);

    if (dec_sof !== (out_beat == 0))
      fail($sformatf("frame %0d beat %0d: dec_sof is %b", frame_number[0], out_beat, dec_sof));
    if ($isunknown(dec_data))
      fail($sformatf("frame %0d beat %0d: dec_data has unknown bits", frame_number[0], out_beat));
    if (c >= 0) begin
      want = (c >= CASES) ? design_decisions[c - CASES][out_beat] : decision_mem[c * BEATS_OUT + out_beat][15:0];
      if (dec_data !== want)
        fail($sformatf("frame %0d (f%02d) beat %0d, tile a %0d b %0d: dec_data %04h, expected %04h",
                       frame_number[0], c, out_beat, out_beat % STRIPES, out_beat / STRIPES, dec_data, want));
    end

    out_beat++;
    if (out_beat == BEATS_OUT) begin
      out_beat = 0;
      frame_case.delete(0);
      frame_number.delete(0);
      frames_out_model++;
      last_count_ns = $realtime;
      frames_done++;
      if (c >= 0)
        frames_checked++;
    end
  endfunction

  always @(posedge clk_core) begin : core_monitor
    core_cycle++;

    if (core_judged) begin
      if ($isunknown(smp_ready) || $isunknown(dec_valid))
        fail("smp_ready or dec_valid unknown after reset");
      // dec_sof comes from a flop with synchronous reset, so it is judged after a few edges in reset
      if (core_reset_edges >= 4 && $isunknown(dec_sof))
        fail("dec_sof unknown after reset");
      // A fall on this very edge is judged by the negedge check, to avoid an evaluation race
      if (rst_core_n === 1'b0) begin
        core_reset_edges++;
        if ($realtime > core_fall_ns && (smp_ready !== 1'b0 || dec_valid !== 1'b0))
          fail($sformatf("smp_ready %b dec_valid %b while rst_core_n is low", smp_ready, dec_valid));
      end
    end

    if (core_judged && rst_core_n === 1'b1) begin
      if (dec_held && (dec_valid !== 1'b1 || dec_data !== held_data || dec_sof !== held_sof))
        fail("dec_valid, dec_data or dec_sof changed before dec_ready took the beat");
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        check_beat();
        progress_cycle = core_cycle;
      end
      dec_held  = dec_valid === 1'b1 && dec_ready !== 1'b1;
      held_data = dec_data;
      held_sof  = dec_sof;
    end else begin
      dec_held = 1'b0;
    end

    if ((beat_queue.size() > 0 || frame_case.size() > 0) && core_cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("watchdog: no beat accepted or delivered for %0d cycles", STALL_LIMIT));
    if (core_cycle > max_cycles)
      fail($sformatf("watchdog: run longer than %0d clk_core cycles", max_cycles));
  end

  always @(negedge rst_core_n) begin
    core_fall_ns = $realtime;
    #(0.001);
    if (smp_ready !== 1'b0 || dec_valid !== 1'b0)
      fail("smp_ready or dec_valid did not fall with rst_core_n");
  end

  // With the register block long out of reset, the configuration follows a core reset within CORE_START_NS
  always @(posedge rst_core_n) begin : core_release_check
    real release_ns;
    if (core_judged && rst_reg_n === 1'b1 && $realtime - reg_release_ns >= 8 * reg_period_ns) begin
      release_ns = $realtime;
      while (smp_ready !== 1'b1 && rst_core_n === 1'b1) begin
        @(posedge clk_core);
        if ($realtime - release_ns > CORE_START_NS + core_period_ns)
          fail($sformatf("smp_ready still low %0.0f ns after the rst_core_n release", CORE_START_NS));
      end
    end
  end

  always @(posedge clk_core) begin : ready_driver
    bit   ready;
    logic valid_seen;
    logic reset_seen;

    if (ready_mode == READY_BURSTS && core_cycle >= ready_change_cycle) begin
      case ($urandom_range(4))
        0:       ready_percent = 0;
        1:       ready_percent = 20;
        2:       ready_percent = 50;
        3:       ready_percent = 85;
        default: ready_percent = 100;
      endcase
      ready_change_cycle = core_cycle + ((ready_percent == 0) ? $urandom_range(300, 20) : $urandom_range(1200, 100));
    end
    if (ready_mode == READY_LONG && core_cycle >= ready_change_cycle) begin
      case ($urandom_range(5))
        0:       ready_percent = 0;
        1:       ready_percent = 10;
        2:       ready_percent = 60;
        3:       ready_percent = 95;
        default: ready_percent = 100;
      endcase
      ready_change_cycle = core_cycle + ((ready_percent == 0) ? $urandom_range(5000, 200) : $urandom_range(4000, 50));
    end
    if (ready_mode == READY_ALWAYS)
      ready = 1'b1;
    else
      ready = $urandom_range(99) < ready_percent;

    #(core_drive_ns);
    valid_seen = dec_valid;
    reset_seen = rst_core_n;
    dec_ready  = ready;

    // dec_valid must not follow dec_ready within the cycle
    #(0.3 * core_period_ns);
    if (core_judged && reset_seen === 1'b1 && rst_core_n === 1'b1 && dec_valid !== valid_seen)
      fail("dec_valid changed with dec_ready in the same cycle");
  end

  // ==========================================================================
  // Register port protocol
  // ==========================================================================

  always @(posedge clk_reg) begin : reg_monitor
    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (rst_reg_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high while rst_reg_n is low");
    end

    // ack follows req, so a change against both samples of req breaks the four-phase order
    if (reg_judged && rst_reg_n === 1'b1 && reg_prev_valid) begin
      if (reg_ack === 1'b1 && reg_prev_ack === 1'b0 && reg_req !== 1'b1 && reg_prev_req !== 1'b1)
        fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && reg_prev_ack === 1'b1 && reg_req !== 1'b0 && reg_prev_req !== 1'b0)
        fail("reg_ack fell while reg_req was high");
      if (reg_rdata !== reg_prev_rdata && !(reg_ack === 1'b1 && reg_prev_ack === 1'b0 && reg_we === 1'b0))
        fail("reg_rdata changed without a read");
    end
    reg_prev_valid = reg_judged && rst_reg_n === 1'b1;
    reg_prev_req   = reg_req;
    reg_prev_ack   = reg_ack;
    reg_prev_rdata = reg_rdata;
  end

  always @(negedge rst_reg_n) begin
    #(0.001);
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall with rst_reg_n");
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Config writes wait for a pending frame start and block new ones, so every frame start
  // falls outside the window from reg_req to SETTLE_WRITE periods after reg_ack.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit done);
    int  epoch;
    int  count;
    bit  config_write;

    config_write = write && (addr == ADDR_CHANNEL || addr == ADDR_DECODER);
    done  = 1'b0;
    rdata = '0;

    while (reg_lock || (reg_reset_active && !immediate) || (config_write && sof_pending))
      @(posedge clk_reg);
    reg_lock = 1'b1;
    if (config_write)
      cfg_busy++;
    epoch = reg_epoch;

    if (!immediate) begin
      @(posedge clk_reg);
      #(reg_drive_ns);
    end

    if (epoch == reg_epoch) begin
      reg_we    = write;
      reg_addr  = addr;
      reg_wdata = wdata;
      reg_req   = 1'b1;

      count = 0;
      while (epoch == reg_epoch) begin
        @(posedge clk_reg);
        #(reg_drive_ns);
        count++;
        if (epoch != reg_epoch || reg_ack === 1'b1)
          break;
        if (count > REG_TIMEOUT)
          fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", addr));
      end
      ack_edges = count;

      if (epoch == reg_epoch) begin
        rdata = reg_rdata;
        if (!write && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata of 0x%04h has unknown bits", addr));
        if (config_write) begin
          if (addr == ADDR_CHANNEL)
            reg_channel = wdata & CHANNEL_MASK;
          else
            reg_decoder = wdata & DECODER_MASK;
          last_ack_ns   = $realtime - reg_drive_ns;
          cfg_settle_ns = max_real(cfg_settle_ns, last_ack_ns + SETTLE_WRITE * reg_period_ns);
        end
        done    = 1'b1;
        reg_req = 1'b0;

        count = 0;
        while (epoch == reg_epoch) begin
          @(posedge clk_reg);
          #(reg_drive_ns);
          if (epoch != reg_epoch || reg_ack === 1'b0)
            break;
          if (++count > REG_TIMEOUT)
            fail($sformatf("reg_ack stuck high after the access of 0x%04h", addr));
        end
      end
    end

    if (config_write)
      cfg_busy--;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, addr, wdata, 1'b0, unused, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata, output bit done);
    reg_access(1'b0, addr, '0, 1'b0, rdata, done);
  endtask

  function automatic bit fixed_value(input logic [15:0] addr, output logic [31:0] value);
    case (addr)
      ADDR_ID:         value = ID_VALUE;
      ADDR_CHANNEL:    value = reg_channel;
      ADDR_DECODER:    value = reg_decoder;
      ADDR_FRAMES_IN,
      ADDR_FRAMES_OUT,
      ADDR_SOF_ERRORS,
      ADDR_STATUS:     return 1'b0;
      default:         value = '0;
    endcase
    return 1'b1;
  endfunction

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] value;
    logic [31:0] want;
    bit          done;
    reg_read(addr, value, done);
    if (done && fixed_value(addr, want) && value !== want)
      fail($sformatf("register 0x%04h reads %08h, expected %08h", addr, value, want));
  endtask

  task automatic reg_check_value(input logic [15:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    bit          done;
    reg_read(addr, value, done);
    if (!done)
      fail($sformatf("the read of %s was cut by a reset", name));
    if (value !== want)
      fail($sformatf("%s reads %0d (%08h), expected %0d", name, value, value, want));
  endtask

  task automatic check_config_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_CHANNEL);
    reg_check(ADDR_DECODER);
  endtask

  // Counters cross by snapshot, so a read in traffic may trail the model by one frame
  task automatic check_counters_in_traffic();
    logic [31:0] value;
    int          earlier;
    bit          done;
    earlier = frames_in_model;
    reg_read(ADDR_FRAMES_IN, value, done);
    if (int'(value) > frames_in_model || int'(value) + 1 < earlier)
      fail($sformatf("FRAMES_IN reads %0d in traffic, model %0d", value, frames_in_model));
    earlier = frames_out_model;
    reg_read(ADDR_FRAMES_OUT, value, done);
    if (int'(value) > frames_out_model || int'(value) + 1 < earlier)
      fail($sformatf("FRAMES_OUT reads %0d in traffic, model %0d", value, frames_out_model));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_model();
    frames_lost += frame_case.size();
    frame_case.delete();
    frame_number.delete();
    out_beat         = 0;
    frame_open       = 1'b0;
    dec_held         = 1'b0;
    frames_in_model  = 0;
    frames_out_model = 0;
    sof_errors_model = 0;
    while (beat_queue.size() > 0 && !frame_start(beat_queue[0]))
      beat_queue.delete(0);
    queue_flushed = 1'b1;
    sof_pending   = 1'b0;
    frame_closed  = 1'b0;
  endfunction

  task automatic assert_core_reset();
    core_judged = 1'b1;
    rst_core_n  = 1'b0;
    core_reset_model();
  endtask

  task automatic release_core_reset();
    rst_core_n      = 1'b1;
    core_release_ns = $realtime;
  endtask

  // A frame start must not fall between the assertion of rst_reg_n and SETTLE_RESET periods
  // after its release, so the assertion waits for a pending start to be taken.
  task automatic assert_reg_reset();
    while (sof_pending)
      @(posedge clk_core);
    reg_reset_active = 1'b1;
    reg_judged       = 1'b1;
    rst_reg_n        = 1'b0;
    reg_epoch++;
    reg_req          = 1'b0;
    reg_channel      = CHANNEL_RESET;
    reg_decoder      = DECODER_RESET;
  endtask

  task automatic release_reg_reset();
    rst_reg_n        = 1'b1;
    reg_release_ns   = $realtime;
    cfg_settle_ns    = max_real(cfg_settle_ns, $realtime + SETTLE_RESET * reg_period_ns);
    reg_reset_active = 1'b0;
  endtask

  task automatic hold_reset_minimum();
    #(RESET_REG_PERIODS * reg_period_ns + RESET_CORE_PERIODS * core_period_ns + 0.002);
  endtask

  // Both resets together overlap in either order, up to 3 ns apart at each end
  task automatic pulse_resets(input bit core, input bit regs);
    bit core_first;
    bit core_last;

    core_first = core && (!regs || $urandom_range(1));
    core_last  = core && (!regs || $urandom_range(1));
    if (core_first)
      assert_core_reset();
    if (regs) begin
      if (core)
        #($urandom_range(3000) / 1000.0);
      assert_reg_reset();
    end
    if (core && !core_first) begin
      #($urandom_range(3000) / 1000.0);
      assert_core_reset();
    end

    hold_reset_minimum();
    if (core && !core_last)
      release_core_reset();
    if (regs) begin
      if (core && !core_last)
        #($urandom_range(3000) / 1000.0);
      release_reg_reset();
    end
    if (core_last) begin
      if (regs)
        #($urandom_range(3000) / 1000.0);
      release_core_reset();
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Registers change only once every queued frame has started, so each frame keeps the
  // configuration that was written for it.
  task automatic take_cfg_lock();
    while (cfg_lock || sof_pending)
      @(posedge clk_reg);
    cfg_lock = 1'b1;
  endtask

  task automatic set_config(input logic [31:0] channel, input logic [31:0] decoder);
    while (pushed_cases.size() > 0)
      @(posedge clk_reg);
    take_cfg_lock();
    if (reg_channel != channel)
      reg_write(ADDR_CHANNEL, channel);
    if (reg_decoder != decoder)
      reg_write(ADDR_DECODER, decoder);
    cfg_lock = 1'b0;
  endtask

  // Stray smp_sof beats inside the frame are data to the design and only count in SOF_ERRORS
  task automatic send_frame(input int c, input int strays = 0);
    bit stray [BEATS_IN];
    if (!config_is(c, reg_channel, reg_decoder))
      set_config(case_channel[c], case_decoder[c]);
    stray = '{default: 1'b0};
    stray[0] = 1'b1;
    for (int i = 0; i < strays; i++)
      stray[$urandom_range(BEATS_IN - 1, 1)] = 1'b1;
    for (int i = 0; i < BEATS_IN; i++)
      push_beat(stray[i], sample_mem[c * BEATS_IN + i][47:0], c, i);
    pushed_cases.push_back(c);
  endtask

  // --------------------------------------------------------------------------
  // Designed frames
  // --------------------------------------------------------------------------

  // A designed frame is built in the bench: a product codeword of chosen information bits, the
  // noise-free channel of the Turbo Equalizer Specification (section 2.4), and samples replaced
  // on chosen symbols. Each one decodes to its information bits in the reference model, while a
  // decoder with the fault it aims at leaves decision errors. Designed frames take the case
  // numbers after the vector files (f32 on).

  function automatic void build_syndrome_table();
    int p;
    p = 0;
    for (int value = 1; value < 128; value++)
      if ((value & (value - 1)) != 0)
        syndrome_table[p++] = value;
    for (int k = 0; k < 7; k++)
      syndrome_table[120 + k] = 1 << k;
    syndrome_table[127] = 0;
  endfunction

  function automatic int symbol_of(int row, int column);
    return 8 * (32 * (row / 4) + column / 4) + 4 * ((column % 4) / 2) + row % 4;
  endfunction

  function automatic void place(int row, int column, int sample);
    design_samples[symbol_of(row, column)] = 6'(sample);
  endfunction

  // Rows 0 to 119 first, then every column, as in the Turbo Equalizer Specification (section 4.1)
  function automatic void encode_design();
    for (int row = 0; row < 120; row++) begin
      for (int k = 0; k < 7; k++)
        for (int p = 0; p < 120; p++)
          design_code[row][120 + k] ^= design_code[row][p] & syndrome_table[p][k];
      for (int p = 0; p < 127; p++)
        design_code[row][127] ^= design_code[row][p];
    end
    for (int column = 0; column < 128; column++) begin
      for (int k = 0; k < 7; k++)
        for (int p = 0; p < 120; p++)
          design_code[120 + k][column] ^= design_code[p][column] & syndrome_table[p][k];
      for (int p = 0; p < 127; p++)
        design_code[127][column] ^= design_code[p][column];
    end
  endfunction

  // y = LEVEL * (x + H1/16 * x_previous), rounded half up and clipped
  function automatic void transmit_design(logic [31:0] channel);
    int levels [4] = '{-3, -1, 1, 3};
    int level;
    int h1;
    int row;
    int column;
    int x;
    int previous;
    int sample;

    level    = int'(channel[3:0]);
    h1       = int'($signed(channel[12:8]));
    previous = 0;
    for (int k = 0; k < BEATS_IN * 8; k++) begin
      row    = 4 * (k / 256) + k % 4;
      column = 4 * ((k / 8) % 32) + 2 * ((k % 8) / 4);
      case ({design_code[row][column], design_code[row][column + 1]})
        2'b00:   x = levels[0];
        2'b01:   x = levels[1];
        2'b11:   x = levels[2];
        default: x = levels[3];
      endcase
      sample = (16 * level * x + level * h1 * previous + 8) >>> 4;
      sample = (sample > 31) ? 31 : (sample < -32) ? -32 : sample;
      design_samples[k] = 6'(sample);
      previous = x;
    end
  endfunction

  // Design 0: a column whose second tile brings three weak errors below a strong first tile,
  // so the tracker must merge three new entries ahead of all kept ones. BETA = 0 and four
  // weaker positions in each of those rows keep R from writing anything back over them.
  // Design 1: rows 4a and 4a + 1 where R corrects a position outside its four tracked ones,
  // by the syndrome of a single flip. The correction is column 1 (syndrome 5) in rows 4a and
  // column 21 in rows 4a + 1, each seen by eight rows, so a lost correction shows in C.
  // Design 2: a level 2 symbol 11 below its expected sample opens sub-windows 225 and 233, and
  // a level 1 symbol ends sub-windows 224 and 232, so the backward acquisition over the first
  // decides the second bit of the last. Weak positions in lower rows and columns keep those
  // bits out of the least reliable positions of R and C.
  function automatic void make_design(input int number, output logic [31:0] channel, output logic [31:0] decoder);
    int info_rows [4] = '{112, 115, 116, 119};
    int weak_rows [6] = '{3, 7, 11, 19, 115, 119};

    design_code = '{default: '{default: 1'b0}};
    case (number)
      0: begin
        channel = 32'h0000_0006;
        decoder = 32'h0000_0000;
      end
      1: begin
        channel = 32'h0000_0006;
        decoder = 32'h0000_0F03;
      end
      default: begin
        channel = 32'h0000_000D;
        decoder = 32'h0000_0000;
        foreach (info_rows[i])
          for (int column = 15; column <= 17; column++)
            design_code[info_rows[i]][column] = 1'b1;
      end
    endcase
    encode_design();
    transmit_design(channel);

    // samples replaced
    case (number)
      0: begin
        place(4, 3, -11);
        place(5, 3, -11);
        place(6, 3, -10);
        for (int row = 4; row <= 6; row++)
          for (int column = 41; column <= 53; column += 4)
            place(row, column, -12);
      end
      1: begin
        for (int a = 0; a < 8; a++) begin
          for (int j = 0; j < 2; j++) begin
            place(4 * a + j, 3, -11);
            place(4 * a + j, (j == 0) ? 1 : 21, -9);
            for (int column = 41; column <= 49; column += 4)
              place(4 * a + j, column, -14);
          end
        end
      end
      default: begin
        place(112, 16, 2);
        place(116, 16, 2);
        place(115, 14, -25);
        place(119, 14, -25);
        foreach (weak_rows[i]) begin
          for (int column = 0; column <= 6; column += 2)
            place(weak_rows[i], column, -26);
          if (i < 4)
            place(weak_rows[i], 14, -26);
        end
      end
    endcase
  endfunction

  task automatic send_designed(input int number);
    int          c;
    logic [47:0] data;

    c = CASES + number;
    make_design(number, case_channel[c], case_decoder[c]);
    for (int beat = 0; beat < BEATS_OUT; beat++)
      for (int i = 0; i < 16; i++)
        design_decisions[number][beat][i] = design_code[4 * (beat % STRIPES) + i / 4][4 * (beat / STRIPES) + i % 4];

    if (!config_is(c, reg_channel, reg_decoder))
      set_config(case_channel[c], case_decoder[c]);
    for (int beat = 0; beat < BEATS_IN; beat++) begin
      for (int i = 0; i < 8; i++)
        data[6 * i +: 6] = design_samples[8 * beat + i];
      push_beat(beat == 0, data, c, beat);
    end
    pushed_cases.push_back(c);
  endtask

  task automatic wait_queue_empty(input int timeout);
    int count;
    count = 0;
    while (beat_queue.size() > 0) begin
      @(posedge clk_core);
      if (++count > timeout)
        fail($sformatf("beats not taken within %0d cycles", timeout));
    end
  endtask

  task automatic wait_input_taken(input int timeout);
    int count;
    count = 0;
    while (beat_queue.size() > 0 || frame_open) begin
      @(posedge clk_core);
      if (++count > timeout)
        fail($sformatf("input not taken within %0d cycles", timeout));
    end
  endtask

  // Waits until frames_done reaches the given total
  task automatic check_stream(input int total, input int timeout);
    int count;
    count = 0;
    while (frames_done < total) begin
      @(posedge clk_core);
      if (++count > timeout)
        fail($sformatf("only %0d of %0d frames left within %0d cycles", frames_done, total, timeout));
    end
  endtask

  task automatic drain(input int timeout);
    int count;
    count = 0;
    while (beat_queue.size() > 0 || frame_open || frame_case.size() > 0) begin
      @(posedge clk_core);
      if (++count > timeout)
        fail($sformatf("%0d frames still in flight after %0d cycles", frame_case.size(), timeout));
    end
  endtask

  // The first read falls just past the snapshot age after the last count and both releases
  task automatic check_idle();
    real settled_ns;

    drain(60000);
    settled_ns = max_real(last_count_ns + core_period_ns, max_real(reg_release_ns, core_release_ns)) +
                 SNAPSHOT_AGE * reg_period_ns;
    while ($realtime < settled_ns)
      @(posedge clk_reg);
    reg_check_value(ADDR_FRAMES_IN,  frames_in_model,  "FRAMES_IN");
    reg_check_value(ADDR_FRAMES_OUT, frames_out_model, "FRAMES_OUT");
    reg_check_value(ADDR_SOF_ERRORS, sof_errors_model, "SOF_ERRORS");
    reg_check_value(ADDR_STATUS,     STATUS_IDLE,      "STATUS");
    check_config_registers();
  endtask

  task automatic wait_smp_ready(input int timeout);
    int count;
    count = 0;
    while (smp_ready !== 1'b1) begin
      @(posedge clk_core);
      if (++count > timeout)
        fail($sformatf("smp_ready did not rise within %0d cycles", timeout));
    end
  endtask

  // A frame start offered through a core reset is taken within CORE_START_NS of the release
  task automatic check_start_after_core_reset();
    int  opened;
    real release_ns;
    opened     = frames_opened;
    release_ns = $realtime;
    while (frames_opened == opened) begin
      @(posedge clk_core);
      if ($realtime - release_ns > CORE_START_NS + core_period_ns)
        fail($sformatf("frame start not taken within %0.0f ns of the rst_core_n release", CORE_START_NS));
    end
  endtask

  function automatic real mean_interval(int first, int last);
    if (last <= first || last >= sof_cycles.size())
      fail($sformatf("too few frame starts (%0d) to measure frame_cycles", sof_cycles.size()));
    return real'(sof_cycles[last] - sof_cycles[first]) / real'(last - first);
  endfunction

  // ==========================================================================
  // Start
  // ==========================================================================

  task automatic start_bench();
    smp_valid  = 1'b0;
    smp_sof    = 1'b0;
    smp_data   = '0;
    dec_ready  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    // Outputs are judged only from this first assertion, and the clocks start after it, because gate
    // runs begin from random states that no clock edge may act on before the reset
    #(0.5);
    assert_reg_reset();
    assert_core_reset();
    #(0.5);
    clocks_on = 1'b1;
    wait_reg(8);
    #(0.3 * reg_period_ns);
    if ($urandom_range(1)) begin
      release_core_reset();
      wait_core($urandom_range(7));
      release_reg_reset();
    end else begin
      release_reg_reset();
      wait_core($urandom_range(7));
      release_core_reset();
    end

    wait_smp_ready(2000);
    check_config_registers();
    reg_check(16'h001C);
    reg_check_value(ADDR_FRAMES_IN,  0,           "FRAMES_IN");
    reg_check_value(ADDR_FRAMES_OUT, 0,           "FRAMES_OUT");
    reg_check_value(ADDR_SOF_ERRORS, 0,           "SOF_ERRORS");
    reg_check_value(ADDR_STATUS,     STATUS_IDLE, "STATUS");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int  order [15] = '{0, 11, 1, 12, 2, 13, 3, 14, 4, 5, 6, 15, 7, 8, 9};
    real mean;

    foreach (order[i])
      send_frame(order[i]);
    check_stream($size(order), 80000);

    for (int i = 1; i < sof_cycles.size(); i++)
      $display("frame %0d started %0d cycles after frame %0d", i, sof_cycles[i] - sof_cycles[i - 1], i - 1);
    mean = mean_interval(STEADY_FRAME, $size(order) - 1);
    $display("frame starts from frame %0d: mean %0.1f clk_core cycles", STEADY_FRAME, mean);
    $display("FIGURE frame_cycles %0d", $rtoi(mean + 0.5));
    check_idle();
  endtask

  task automatic test_half_rate();
    int  frames;
    real mean;

    frames     = 10;
    offer_mode = OFFER_HALF;
    for (int i = 0; i < frames; i++)
      send_frame(i);

    // steady state from the first beat of frame HALF_RATE_FRAME
    while (!(frames_opened >= HALF_RATE_FRAME && !frame_open))
      @(posedge clk_core);
    half_check = 1'b1;
    wait_input_taken(40000);
    half_check = 1'b0;
    check_stream(frames, 20000);

    mean = mean_interval(HALF_RATE_FRAME, frames - 1);
    $display("half rate: mean %0.1f clk_core cycles between frame starts", mean);
    if (half_stalls > 0)
      fail($sformatf("smp_ready low for an offered beat in %0d cycles at half rate, first in frame %0d, %0.1f cycles per frame",
                     half_stalls, half_first_frame, mean));
    if (mean > GOAL_CYCLES)
      fail($sformatf("half rate: %0.1f cycles per frame, more than %0d", mean, GOAL_CYCLES));
    check_idle();
  endtask

  task automatic test_backpressure();
    int order [6] = '{3, 12, 7, 11, 9, 14};

    ready_mode    = READY_BURSTS;
    offer_mode    = OFFER_RANDOM;
    offer_percent = 75;
    foreach (order[i])
      send_frame(order[i]);
    check_stream($size(order), 120000);
    ready_mode = READY_ALWAYS;
    check_idle();

    stream_frames(STREAM_FRAMES);
  endtask

  // Noisy frames in runs that share one configuration, so that the source can outrun the block
  task automatic stream_frames(input int count);
    int noisy [8] = '{3, 4, 5, 6, 7, 8, 9, 15};
    int total;
    int sent;
    int run;
    int c;

    total      = frames_done + count;
    offer_mode = OFFER_BURSTS;
    ready_mode = READY_LONG;
    sent       = 0;
    while (sent < count) begin
      run = $urandom_range(6, 1);
      case ($urandom_range(4))
        0:       c = 13;
        1:       c = 14;
        default: c = -1;
      endcase
      for (int i = 0; i < run && sent < count; i++) begin
        send_frame((c < 0) ? noisy[$urandom_range(7)] : c, $urandom_range(STRAY_STARTS));
        if ($urandom_range(3) == 0)
          push_random($urandom_range(40, 1), 0);
        sent++;
      end
    end
    check_stream(total, 400000);
    offer_mode = OFFER_FULL;
    ready_mode = READY_ALWAYS;
    $display("stream: %0d frames, %0d smp_sof beats inside frames, smp_ready low inside frames in %0d cycles",
             count, sof_errors_model, inside_stalls);
    if (sof_errors_model == 0)
      fail("stream: no smp_sof beat was sent inside a frame");
    check_idle();
  endtask

  task automatic test_lone();
    send_frame(4);
    while (frames_opened == 0)
      @(posedge clk_core);
    wait_reg(SNAPSHOT_AGE);
    reg_check_value(ADDR_STATUS, 32'h0000_0003, "STATUS with a frame in flight");
    check_stream(1, 30000);
    wait_core(3000);
    check_idle();

    send_frame(7);
    send_frame(13);
    send_frame(8);
    check_stream(4, 40000);
    check_idle();

    for (int number = 0; number < DESIGNS; number++)
      send_designed(number);
    check_stream(4 + DESIGNS, 40000);
    check_idle();
  endtask

  // Random churn writes: the register is changed and restored while frames run, and the
  // sample driver holds the next frame start until the restore has settled.
  task automatic churn_writes(input int rounds);
    logic [31:0] keep;
    logic [15:0] addr;
    for (int i = 0; i < rounds; i++) begin
      wait_reg($urandom_range(300, 40));
      take_cfg_lock();
      cfg_busy++;
      addr = $urandom_range(1) ? ADDR_CHANNEL : ADDR_DECODER;
      keep = (addr == ADDR_CHANNEL) ? reg_channel : reg_decoder;
      reg_write(addr, $urandom);
      reg_check(addr);
      reg_write(addr, keep);
      cfg_busy--;
      cfg_lock = 1'b0;
    end
  endtask

  task automatic random_reads(input int rounds);
    logic [15:0] addr;
    for (int i = 0; i < rounds; i++) begin
      wait_reg($urandom_range(60, 1));
      case ($urandom_range(5))
        0:       addr = ADDR_ID;
        1:       addr = ADDR_CHANNEL;
        2:       addr = ADDR_DECODER;
        3:       addr = 16'h0020;
        default: addr = 16'h0000;
      endcase
      if ($urandom_range(7) == 0)
        check_counters_in_traffic();
      else
        reg_check(addr);
    end
  endtask

  // Reads placed on the cycles around each frame start
  task automatic reads_at_starts(input int starts);
    int seen;
    for (int i = 0; i < starts; i++) begin
      seen = frames_opened;
      while (!sof_pending && frames_opened == seen)
        @(posedge clk_core);
      reg_check($urandom_range(1) ? ADDR_CHANNEL : ADDR_DECODER);
      while (frames_opened == seen)
        @(posedge clk_core);
      reg_check(ADDR_DECODER);
      reg_check(ADDR_CHANNEL);
    end
  endtask

  task automatic test_config();
    int order [7] = '{11, 0, 12, 13, 1, 14, 12};
    int gapped [4] = '{13, 2, 11, 14};
    int total;

    // writes while frames are in flight
    fork
      begin
        foreach (order[i])
          send_frame(order[i]);
      end
      churn_writes(8);
      random_reads(40);
      reads_at_starts(4);
    join
    total = $size(order);
    check_stream(total, 60000);
    check_idle();

    // Each frame is offered at the earliest start that the last write allows, with a slot free
    min_margin_periods = 1.0e9;
    foreach (gapped[i]) begin
      send_frame(gapped[i]);
      reg_write(16'h0000, 32'hFFFF_FFFF);
      reg_write(16'h0024, 32'h1234_5678);
      wait_input_taken(4000);
    end
    total += $size(gapped);
    check_stream(total, 60000);
    $display("closest frame start after a configuration write: %0.2f clk_reg periods", min_margin_periods);
    if (min_margin_periods > SETTLE_WRITE + 1.5)
      fail("config: no frame started within 1.5 clk_reg periods of the settle limit");
    check_idle();
  endtask

  // The next frame start is offered through the reset, so it is there in the first cycle after release
  task automatic core_reset_mid_traffic();
    int next;
    #(($urandom_range(80, 10) / 100.0) * core_period_ns);
    if (pushed_cases.size() == 0) begin
      next = case_for_registers();
      if (next < 0)
        fail("bench: no case for the current registers");
      send_frame(next);
    end
    assert_core_reset();
    hold_reset_minimum();
    check_config_registers();
    wait_core($urandom_range(30));
    #(0.3 * core_period_ns);
    if (!(smp_valid === 1'b1 && smp_sof === 1'b1))
      fail("bench: no frame start offered at the core reset release");
    release_core_reset();
    check_start_after_core_reset();
  endtask

  // Frames queued in the bench are dropped as well, and a new configuration is written in the reset
  task automatic core_reset_with_write();
    int next;
    #(($urandom_range(80, 10) / 100.0) * core_period_ns);
    beat_queue.delete();
    pushed_cases.delete();
    assert_core_reset();
    wait_reg(CLEARED_EDGE - 2);
    reg_check_value(ADDR_FRAMES_IN, 0, "FRAMES_IN at the fifth clk_reg edge of a core reset");
    reg_check_value(ADDR_STATUS,    0, "STATUS early in a core reset");
    next = pick_case(1'b0);
    while (config_is(next, reg_channel, reg_decoder))
      next = pick_case(1'b0);
    send_frame(next);
    wait_reg(SETTLE_WRITE);
    check_config_registers();
    reg_check_value(ADDR_FRAMES_IN, 0, "FRAMES_IN in core reset");
    reg_check_value(ADDR_STATUS,    0, "STATUS in core reset");
    #(0.3 * core_period_ns);
    if (!(smp_valid === 1'b1 && smp_sof === 1'b1))
      fail("bench: no frame start offered at the core reset release");
    release_core_reset();
    check_start_after_core_reset();
  endtask

  task automatic test_core_reset();
    int order [4] = '{12, 5, 13, 6};
    int target;

    // in the output of the first frame
    foreach (order[i])
      send_frame(order[i]);
    target = $urandom_range(850, 50);
    while (frames_done == 0 && out_beat < target)
      @(posedge clk_core);
    core_reset_mid_traffic();
    drain(60000);
    check_idle();

    // in the input of a later frame
    send_frame(11);
    send_frame(1);
    target = $urandom_range(900, 100);
    while (!(frame_open && open_case == 11 && open_beats >= target))
      @(posedge clk_core);
    core_reset_with_write();
    drain(60000);
    check_idle();
  endtask

  task automatic test_reg_reset();
    int          order [3] = '{11, 12, 13};
    logic [31:0] value;
    bit          done;
    bit          write;

    foreach (order[i])
      send_frame(order[i]);
    while (pushed_cases.size() > 0)
      @(posedge clk_core);
    wait_core($urandom_range(4000, 100));

    // a read in progress is cut by the reset
    fork
      reg_check(ADDR_ID);
    join_none
    wait_reg(1);
    #(0.5 * reg_period_ns);
    assert_reg_reset();
    hold_reset_minimum();
    if (reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %08h in a register block reset", reg_rdata));
    wait_reg($urandom_range(3));
    #(0.3 * reg_period_ns);
    release_reg_reset();
    write = $urandom_range(1);
    reg_access(write, ADDR_CHANNEL, CHANNEL_RESET, 1'b1, value, done);
    if (!done || (!write && value !== CHANNEL_RESET))
      fail($sformatf("first access after rst_reg_n: CHANNEL reads %08h", value));
    if (ack_edges != REG_FIRST_EDGE && ack_edges != REG_FIRST_EDGE + 1)
      fail($sformatf("first access after rst_reg_n performed at clk_reg edge %0d after the release", ack_edges));
    check_config_registers();

    send_frame(pick_case(1'b1));
    send_frame(14);
    check_stream(5, 60000);
    check_idle();

    // a write cut by the reset while reg_ack is high is lost
    fork
      reg_write(ADDR_CHANNEL, case_channel[11]);
    join_none
    while (reg_ack !== 1'b1)
      #(0.1);
    assert_reg_reset();
    hold_reset_minimum();
    #(0.3 * reg_period_ns);
    release_reg_reset();

    // the counters read 0 until the first snapshot after the release, and check_idle then
    // finds the counts that the core kept through the reset
    reg_access(1'b0, ADDR_FRAMES_IN, '0, 1'b1, value, done);
    if (!done || value !== 32'd0)
      fail($sformatf("FRAMES_IN reads %0d at once after rst_reg_n, before the first snapshot", value));
    check_config_registers();
    send_frame(pick_case(1'b1));
    check_stream(6, 30000);
    check_idle();
  endtask

  // --------------------------------------------------------------------------
  // Reset sweep over a configuration transfer
  // --------------------------------------------------------------------------

  task automatic random_registers(input int accesses);
    logic [15:0] addr;
    logic [15:0] addrs [11] = '{ADDR_ID, ADDR_CHANNEL, ADDR_DECODER, ADDR_FRAMES_IN, ADDR_FRAMES_OUT,
                                ADDR_SOF_ERRORS, ADDR_STATUS, 16'h001C, 16'h0400, 16'h0005, 16'h000A};
    for (int i = 0; i < accesses; i++) begin
      addr = addrs[$urandom_range(10)];
      if ($urandom_range(1))
        reg_write(addr, $urandom);
      else
        reg_check(addr);
    end
  endtask

  // Random beats open frames only when the sweep resets the core, which drops them
  task automatic random_start(input bit with_frames);
    offer_mode    = OFFER_RANDOM;
    offer_percent = $urandom_range(100, 30);
    ready_mode    = READY_RANDOM;
    ready_percent = $urandom_range(100, 10);
    push_random($urandom_range(300, 50), with_frames ? 16 : 0);
    random_registers($urandom_range(6, 1));
    wait_queue_empty(12000);
    offer_mode = OFFER_FULL;
    ready_mode = READY_ALWAYS;
  endtask

  task automatic sweep_point(input int kind, input int offset);
    bit          core;
    bit          regs;
    int          target;
    int          next;
    longint      req_cycle;
    logic [15:0] addr;

    core = kind != 1;
    regs = kind != 0;
    random_start(core);
    if (core)
      check_counters_in_traffic();

    // the other register is set first, so that the swept write completes a case configuration
    target = pick_case(1'b0);
    while (config_is(target, reg_channel, reg_decoder))
      target = pick_case(1'b0);
    addr = (offset % 2 == 0) ? ADDR_CHANNEL : ADDR_DECODER;
    if (addr == ADDR_CHANNEL)
      reg_write(ADDR_DECODER, case_decoder[target]);
    else
      reg_write(ADDR_CHANNEL, case_channel[target]);
    wait_reg(SETTLE_WRITE);

    fork
      reg_write(addr, (addr == ADDR_CHANNEL) ? case_channel[target] : case_decoder[target]);
      begin
        while (reg_req !== 1'b1)
          @(posedge clk_core);
        req_cycle = core_cycle;
        while (core_cycle < req_cycle + offset)
          @(posedge clk_core);
        #(($urandom_range(90, 10) / 100.0) * core_period_ns);
        pulse_resets(core, regs);
      end
    join

    // the block must work again
    next = case_for_registers();
    if (next < 0)
      fail("bench: no case for the registers after the reset");
    send_frame(next);
    check_config_registers();
    if (core)
      drain(30000);
    else
      wait_input_taken(8000);
  endtask

  task automatic test_reset_min();
    string kind_name;
    int    kind;
    int    first;
    int    step;

    if (!$value$plusargs("reset=%s", kind_name))
      kind_name = "both";
    if (kind_name == "core")
      kind = 0;
    else if (kind_name == "reg")
      kind = 1;
    else if (kind_name == "both")
      kind = 2;
    else
      fail($sformatf("unknown +reset=%s", kind_name));
    if (!$value$plusargs("sweep_first=%d", first))
      first = 0;
    if (!$value$plusargs("sweep_step=%d", step))
      step = 1;
    if (step < 1)
      fail($sformatf("+sweep_step=%0d must be at least 1", step));

    for (int offset = first; offset < SWEEP_CYCLES; offset += step)
      sweep_point(kind, offset);
    check_idle();
  endtask

  // --------------------------------------------------------------------------
  // Configuration at sample slot reuse
  // --------------------------------------------------------------------------

  // Even frames take a positive H1 and odd frames a negative one, so frames n and n+3, which
  // share a sample slot, always differ in the sign of H1, in LEVEL and in BETA. send_frame
  // writes the registers once the frame before has started, so each write falls between the
  // start of frame n+2 and the offer of frame n+3.
  task automatic test_config_race();
    int     rising [3]  = '{14, 25, 20};
    int     falling [3] = '{13, 26, 31};
    int     c;
    string  order;
    int     gaps;
    longint lead;
    longint lead_min;
    longint lead_max;

    gaps = 0;
    fork
      begin
        for (int n = 0; n < RACE_FRAMES; n++) begin
          c = (n % 2 == 0) ? rising[$urandom_range(2)] : falling[$urandom_range(2)];
          order = {order, $sformatf(" f%02d", c)};
          send_frame(c);
        end
      end
      begin
        while (frames_opened == 0)
          @(posedge clk_core);
        while (frames_opened < RACE_FRAMES || frame_open) begin
          @(posedge clk_core);
          #(0.5 * core_period_ns);
          if (smp_valid !== 1'b1 && (frames_opened < RACE_FRAMES || frame_open))
            gaps++;
        end
      end
    join
    check_stream(RACE_FRAMES, 60000);

    if (gaps > 0)
      fail($sformatf("config race: smp_valid low in %0d cycles of the stream", gaps));
    if (frames_checked != RACE_FRAMES || out_cycles.size() != RACE_FRAMES)
      fail($sformatf("config race: %0d of %0d frames checked", frames_checked, RACE_FRAMES));

    // frame n+3 must take the slot before frame n has left
    lead_min = STALL_LIMIT;
    lead_max = 0;
    for (int n = 0; n + 3 < RACE_FRAMES; n++) begin
      lead = out_cycles[n] - sof_cycles[n + 3];
      if (lead <= 0)
        fail($sformatf("config race: frame %0d started %0d cycles after frame %0d began to leave", n + 3, -lead, n));
      lead_min = (lead < lead_min) ? lead : lead_min;
      lead_max = (lead > lead_max) ? lead : lead_max;
    end
    $display("config race: frames%s", order);
    $display("config race: each frame n+3 started %0d to %0d cycles before the first decision beat of frame n",
             lead_min, lead_max);
    check_idle();
  endtask

  // --------------------------------------------------------------------------
  // Core reset with configuration writes
  // --------------------------------------------------------------------------

  // The register block sees the release through two clk_reg flops and the core takes a transfer
  // through two clk_core flops, so smp_ready high before then comes from a copy made before the reset.
  task automatic check_ready_held();
    bit  ended;
    real release_ns;

    ended      = 1'b0;
    release_ns = $realtime;
    fork
      begin
        wait_reg(2);
        wait_core(2);
        ended = 1'b1;
      end
      while (!ended) begin
        @(posedge clk_core);
        if (!ended && smp_ready === 1'b1)
          fail($sformatf("smp_ready high %0.1f ns after the rst_core_n release, before a configuration sent after the reset can arrive",
                         $realtime - release_ns));
      end
    join
  endtask

  // Writes made before the release are in the registers that the block sends after it, so
  // their settle time is dropped and the frame start waits at the port through the release.
  task automatic release_with_frame(input int c, output real start_ns);
    real release_ns;

    if (!config_is(c, reg_channel, reg_decoder))
      fail($sformatf("bench: f%02d does not match the registers at the core reset release", c));
    cfg_settle_ns = $realtime;
    send_frame(c);
    wait_core($urandom_range(12, 2));
    #(0.3 * core_period_ns);
    if (!(smp_valid === 1'b1 && smp_sof === 1'b1))
      fail("bench: no frame start offered at the core reset release");

    release_core_reset();
    release_ns = $realtime;
    fork
      check_ready_held();
      check_start_after_core_reset();
    join
    start_ns = $realtime - release_ns;
  endtask

  task automatic write_case(input logic [15:0] addr, input int c);
    reg_write(addr, (addr == ADDR_CHANNEL) ? case_channel[c] : case_decoder[c]);
  endtask

  task automatic write_in_reset(input int c, output real start_ns);
    logic [15:0] first;

    wait_core($urandom_range(300, 1));
    #(($urandom_range(90, 10) / 100.0) * core_period_ns);
    assert_core_reset();
    first = $urandom_range(1) ? ADDR_CHANNEL : ADDR_DECODER;
    fork
      hold_reset_minimum();
      begin
        write_case(first, c);
        write_case((first == ADDR_CHANNEL) ? ADDR_DECODER : ADDR_CHANNEL, c);
      end
    join
    release_with_frame(c, start_ns);
  endtask

  // The reset follows the acknowledge of the second write by 1 to 3.5 clk_reg periods. The
  // transfer is launched one period after the acknowledge, so slot 0 asserts the reset before
  // the core has copied it, slot 1 while its acknowledge is on the way back and slot 2 about
  // when the acknowledge arrives.
  task automatic write_in_flight(input int c, input real after_ack, output real start_ns);
    logic [15:0] first;

    first = $urandom_range(1) ? ADDR_CHANNEL : ADDR_DECODER;
    write_case(first, c);
    fork
      write_case((first == ADDR_CHANNEL) ? ADDR_DECODER : ADDR_CHANNEL, c);
      begin
        @(posedge reg_ack);
        #(after_ack * reg_period_ns);
        assert_core_reset();
        hold_reset_minimum();
      end
    join
    release_with_frame(c, start_ns);
  endtask

  // Every configuration of the pool differs from the others and from the reset values in both
  // registers, so each write launches one transfer. The writes in reset then always meet a
  // request toggle at 1, which a core that clears its acknowledge in reset takes for a new
  // transfer.
  task automatic test_core_reset_write();
    int  pool [6] = '{11, 13, 14, 24, 25, 26};
    int  old_case;
    int  new_case;
    real after_ack;
    real start_ns;

    new_case = -1;
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      old_case = pool[$urandom_range(5)];
      while (old_case == new_case)
        old_case = pool[$urandom_range(5)];
      new_case = pool[$urandom_range(5)];
      while (new_case == old_case)
        new_case = pool[$urandom_range(5)];

      send_frame(old_case);
      drain(30000);

      if (round % 2 == 0) begin
        write_in_reset(new_case, start_ns);
        $display("core reset write: round %0d, f%02d then f%02d written in reset, frame start taken %0.1f ns after the release",
                 round, old_case, new_case, start_ns);
      end else begin
        case (round / 2)
          0:       after_ack = 1.05 + $urandom_range(45) / 100.0;
          1:       after_ack = 1.6 + $urandom_range(90) / 100.0;
          default: after_ack = 2.5 + $urandom_range(100) / 100.0;
        endcase
        write_in_flight(new_case, after_ack, start_ns);
        $display("core reset write: round %0d, f%02d then f%02d with the reset %0.2f clk_reg periods after reg_ack, frame start taken %0.1f ns after the release",
                 round, old_case, new_case, after_ack, start_ns);
      end
      drain(30000);
    end

    if (frames_checked != 2 * RESET_ROUNDS)
      fail($sformatf("core reset write: %0d of %0d frames checked", frames_checked, 2 * RESET_ROUNDS));
    check_idle();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    progress_cycle     = 0;
    core_reset_edges   = 0;
    offer_mode         = OFFER_FULL;
    offer_percent      = 100;
    offer_change_cycle = 0;
    sof_pending        = 1'b0;
    queue_flushed      = 1'b0;
    half_check         = 1'b0;
    frame_closed       = 1'b0;
    half_stalls        = 0;
    half_first_frame   = -1;
    inside_stalls      = 0;
    frame_open         = 1'b0;
    open_beats         = 0;
    open_case          = -1;
    frames_opened      = 0;
    out_beat           = 0;
    frames_done        = 0;
    frames_checked     = 0;
    frames_lost        = 0;
    ready_mode         = READY_ALWAYS;
    ready_percent      = 100;
    ready_change_cycle = 0;
    dec_held           = 1'b0;
    held_data          = '0;
    held_sof           = 1'b0;
    frames_in_model    = 0;
    frames_out_model   = 0;
    sof_errors_model   = 0;
    reg_channel        = CHANNEL_RESET;
    reg_decoder        = DECODER_RESET;
    reg_lock           = 1'b0;
    cfg_lock           = 1'b0;
    cfg_busy           = 0;
    reg_reset_active   = 1'b0;
    reg_epoch          = 0;
    cfg_settle_ns      = 0.0;
    last_ack_ns        = -1.0e9;
    reg_release_ns     = -1.0e9;
    core_release_ns    = -1.0e9;
    core_fall_ns       = -1.0e9;
    last_count_ns      = -1.0e9;
    min_margin_periods = 1.0e9;
    reg_prev_valid     = 1'b0;
    reg_prev_req       = 1'b0;
    reg_prev_ack       = 1'b0;
    reg_prev_rdata     = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 5.0;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;

    // High and low phases are whole picoseconds that add up to the period exactly
    core_high_ns  = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns   = core_period_ns - core_high_ns;
    core_drive_ns = 0.2 * core_period_ns;
    reg_drive_ns  = 0.2 * reg_period_ns;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period_ns, reg_period_ns);

    load_vectors();
    build_syndrome_table();
    start_bench();

    case (test_name)
      "workload":         test_workload();
      "half_rate":        test_half_rate();
      "backpressure":     test_backpressure();
      "lone":             test_lone();
      "config":           test_config();
      "core_reset":       test_core_reset();
      "reg_reset":        test_reg_reset();
      "reset_min":        test_reset_min();
      "config_race":      test_config_race();
      "core_reset_write": test_core_reset_write();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    $display("frames checked %0d, frames with unchecked content %0d, frames lost in resets %0d, cycles %0d",
             frames_checked, frames_done - frames_checked, frames_lost, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
