diff -ru a/tb/unit/sys/teq_ctrl_tb.sv b/tb/unit/sys/teq_ctrl_tb.sv
--- a/tb/unit/sys/teq_ctrl_tb.sv
+++ b/tb/unit/sys/teq_ctrl_tb.sv
@@ -72,6 +72,7 @@
     .in_sslot        (in_slot_mux),
     .in_done         (in_done),
     .sof_error       (1'b0),
+    .smp_stall       (1'b0),
     .sslot_free      (sslot_free),
     .cfg_ready       (cfg_ready),
     .pass_valid      (pass_valid),
diff -ru a/tb/unit/sys/teq_regs_tb.sv b/tb/unit/sys/teq_regs_tb.sv
--- a/tb/unit/sys/teq_regs_tb.sv
+++ b/tb/unit/sys/teq_regs_tb.sv
@@ -64,17 +64,18 @@
   logic        cfg_ack;
   logic        snap_req;
   logic        snap_ack;
-  logic [96:0] snap_bus;
+  logic [128:0] snap_bus;
   logic [14:0] cfg_bus_wire;
   logic        cfg_req_wire;
   logic        cfg_ack_wire;
   logic        snap_req_wire;
   logic        snap_ack_wire;
-  logic [96:0] snap_bus_wire;
+  logic [128:0] snap_bus_wire;
   logic        cfg_ready;
   logic        in_sof = 1'b0;
   logic [1:0]  in_sslot = '0;
   logic        sof_error = 1'b0;
+  logic        smp_stall = 1'b0;
   logic        frame_out = 1'b0;
 
   teq_reset_sync u_core_reset (
@@ -99,7 +100,7 @@
     assign #((bit_index * 137) % 900 + 20) cfg_bus_wire[bit_index] = cfg_bus[bit_index];
   end
 
-  for (genvar bit_index = 0; bit_index < 97; bit_index++) begin : g_snap_wire
+  for (genvar bit_index = 0; bit_index < 129; bit_index++) begin : g_snap_wire
     assign #((bit_index * 211) % 900 + 20) snap_bus_wire[bit_index] = snap_bus[bit_index];
   end
 
@@ -135,6 +136,7 @@
     .in_sslot        (in_sslot),
     .in_done         (1'b0),
     .sof_error       (sof_error),
+    .smp_stall       (smp_stall),
     .sslot_free      (),
     .cfg_ready       (cfg_ready),
     .pass_valid      (),
@@ -283,6 +285,15 @@
     sof_error = 1'b0;
   endtask
 
+  task automatic hold_stall(input int cycles);
+    @(posedge clk_core);
+    #1;
+    smp_stall = 1'b1;
+    repeat (cycles) @(posedge clk_core);
+    #1;
+    smp_stall = 1'b0;
+  endtask
+
   task automatic pulse_out();
     @(posedge clk_core);
     #1;
@@ -323,6 +334,7 @@
   logic [14:0] written;
   logic [31:0] data;
   int          frames;
+  int          stalls;
 
   initial begin
     // power up, core reset released first
@@ -335,7 +347,7 @@
 
     // reset values and the first transfer
     wait_shadow(CFG_RESET, "first transfer");
-    expect_read(16'h0000, 32'h5445_5131);
+    expect_read(16'h0000, 32'h5445_5132);
     expect_read(16'h0004, channel_word(CFG_RESET));
     expect_read(16'h0008, decoder_word(CFG_RESET));
     wait_reg_cycles(8);
@@ -343,7 +355,7 @@
     expect_read(16'h001C, 32'd0);
     expect_read(16'h0006, 32'd0);
     reg_write(16'h0000, 32'hFFFF_FFFF);
-    expect_read(16'h0000, 32'h5445_5131);
+    expect_read(16'h0000, 32'h5445_5132);
 
     // configuration write
     written = ~CFG_RESET;
@@ -360,12 +372,15 @@
     pulse_sof(2'd2);
     pulse_error();
     pulse_out();
+    hold_stall(5);
     check(u_ctrl.frame_cfg[1] === written, "frame copy of slot 1");
     wait_reg_cycles(10);
     expect_read(16'h000C, 32'd3);
     expect_read(16'h0010, 32'd1);
     expect_read(16'h0014, 32'd2);
     expect_read(16'h0018, 32'd3);
+    expect_read(16'h001C, 32'd5);
+    expect_read(16'h001D, 32'd0);
     frames = 3;
 
     // core reset alone, stepped through the transfer
@@ -384,12 +399,15 @@
       wait_reg_cycles(10);
       expect_read(16'h000C, 32'd0);
       expect_read(16'h0018, 32'd1);
+      expect_read(16'h001C, 32'd0);
     end
 
     // register reset alone, stepped through the transfer
     pulse_sof(2'd0);
     pulse_sof(2'd1);
+    hold_stall(3);
     frames = 2;
+    stalls = 3;
     for (int step = 0; step < SWEEP; step++) begin
       reg_write(16'h0004, channel_word(~CFG_RESET));
       reg_write(16'h0008, decoder_word(~CFG_RESET));
@@ -402,8 +420,11 @@
       expect_read(16'h0008, decoder_word(CFG_RESET));
       wait_reg_cycles(10);
       expect_read(16'h000C, 32'(frames));
+      expect_read(16'h001C, 32'(stalls));
       pulse_sof(2'd2);
+      hold_stall(step + 1);
       frames++;
+      stalls += step + 1;
     end
 
     // back-to-back writes while transfers are pending
@@ -486,6 +507,7 @@
     wait_reg_cycles(10);
     expect_read(16'h0018, 32'd1);
     expect_read(16'h000C, 32'd0);
+    expect_read(16'h001C, 32'd0);
 
     if (errors == 0 && checks > 100) begin
       $display("PASS teq_regs_tb: %0d checks", checks);
diff -ru a/tb/walleye_teq_tb.sv b/tb/walleye_teq_tb.sv
--- a/tb/walleye_teq_tb.sv
+++ b/tb/walleye_teq_tb.sv
@@ -22,8 +22,9 @@
   localparam logic [15:0] ADDR_FRAMES_OUT  = 16'h0010;
   localparam logic [15:0] ADDR_SOF_ERRORS  = 16'h0014;
   localparam logic [15:0] ADDR_STATUS      = 16'h0018;
+  localparam logic [15:0] ADDR_SMP_STALLS  = 16'h001C;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5445_5131;
+  localparam logic [31:0] ID_VALUE         = 32'h5445_5132;
   localparam logic [31:0] CHANNEL_MASK     = 32'h0000_1F0F;
   localparam logic [31:0] DECODER_MASK     = 32'h0000_0F03;
   localparam logic [31:0] CHANNEL_RESET    = 32'h0000_0606;
@@ -35,6 +36,7 @@
   localparam int          SETTLE_WRITE     = 12;      // clk_reg periods
   localparam int          SETTLE_RESET     = 12;      // clk_reg periods
   localparam real         CORE_START_NS    = 30.0;    // frame start taken after rst_core_n
+  localparam real         CORE_SLOW_NS     = 3.0;     // clk_core period of the last config frame
   localparam int          REG_FIRST_EDGE   = 3;       // first access after rst_reg_n
   localparam int          SNAPSHOT_AGE     = 8;       // clk_reg periods
   localparam int          CLEARED_EDGE     = 5;       // read edge after rst_core_n falls, counters at 0
@@ -59,7 +61,11 @@
   localparam int          STRAY_STARTS     = 3;       // most smp_sof beats inside one frame
   localparam int          RACE_FRAMES      = 12;
   localparam int          RESET_ROUNDS     = 6;
-  localparam int          DESIGNS          = 3;       // designed frames, numbered from CASES
+  localparam int          DESIGNS          = 4;       // designed frames, numbered from CASES
+  localparam int          BURST_DESIGNS    = 3;       // designed frames sent back to back
+  localparam int          HELD_FRAMES      = 3;       // frames sent with dec_ready held low
+  localparam int          HELD_BEATS       = 400;     // random beats queued behind them
+  localparam int          HELD_STALLS      = 200;     // stalls counted before the register block reset
 
   // ==========================================================================
   // Ports and design
@@ -197,6 +203,30 @@
   int          frames_in_model;
   int          frames_out_model;
   int          sof_errors_model;
+  logic [31:0] stalls_model;
+  int          stalls_unsure;
+
+  // Counts by time, for reads that return a snapshot up to SNAPSHOT_AGE periods old
+  typedef struct {
+    real         time_ns;
+    int          frames_in;
+    int          frames_out;
+    int          sof_errors;
+    logic [31:0] stalls;
+    int          stalls_unsure;
+  } counts_t;
+
+  counts_t     count_history [$];
+  int          reset_count;
+  logic [31:0] last_reads [4];
+  int          last_read_resets [4];
+
+  // stall counting after a core reset
+  real         last_core_edge_ns;
+  int          release_edges;
+  bit          release_on_edge;
+  bit          core_configured;
+  real         configured_ns;
 
   // register model and configuration windows
   logic [31:0] reg_channel;
@@ -212,6 +242,8 @@
   real         reg_release_ns;
   real         core_release_ns;
   real         core_fall_ns;
+  real         reg_fall_ns;
+  real         access_edge_ns;
   real         last_count_ns;
   real         min_margin_periods;
   bit          reg_prev_valid;
@@ -358,6 +390,7 @@
     open_case  = c;
     frames_in_model++;
     last_count_ns = $realtime;
+    note_counts();
     sof_cycles.push_back(core_cycle);
 
     if (c >= 0) begin
@@ -392,6 +425,7 @@
     if (beat.sof) begin
       sof_errors_model++;
       last_count_ns = $realtime;
+      note_counts();
     end
     if (beat.tag >= 0 && beat.index == 0)
       fail($sformatf("bench: f%02d began inside an open frame", beat.tag));
@@ -523,6 +557,7 @@
       frame_number.delete(0);
       frames_out_model++;
       last_count_ns = $realtime;
+      note_counts();
       frames_done++;
       if (c >= 0)
         frames_checked++;
@@ -628,6 +663,59 @@
   end
 
   // ==========================================================================
+  // Counter history and stall count
+  // ==========================================================================
+
+  function automatic void note_counts();
+    counts_t counts;
+    counts.time_ns       = $realtime;
+    counts.frames_in     = frames_in_model;
+    counts.frames_out    = frames_out_model;
+    counts.sof_errors    = sof_errors_model;
+    counts.stalls        = stalls_model;
+    counts.stalls_unsure = stalls_unsure;
+    count_history.push_back(counts);
+    while (count_history.size() > 2 && count_history[1].time_ns < $realtime - 4 * SNAPSHOT_AGE * reg_period_ns)
+      count_history.pop_front();
+  endfunction
+
+  // The counts in effect just before time_ns, or at it when at_time is set
+  function automatic counts_t counts_before(real time_ns, bit at_time);
+    for (int i = count_history.size() - 1; i > 0; i--)
+      if (count_history[i].time_ns < time_ns || (at_time && count_history[i].time_ns == time_ns))
+        return count_history[i];
+    return count_history[0];
+  endfunction
+
+  // The first two clk_core edges after the release are never counted. A release on an edge
+  // may make the next edge the first, so a stall on the second edge after it is left open.
+  always @(posedge clk_core) begin : stall_monitor
+    last_core_edge_ns = $realtime;
+    if (!core_judged || rst_core_n !== 1'b1 || $realtime == core_release_ns) begin
+      if ($realtime == core_release_ns)
+        release_on_edge = 1'b1;
+      release_edges = 0;
+    end else begin
+      if (release_edges < 3)
+        release_edges++;
+      if (smp_valid === 1'b1 && smp_ready !== 1'b1) begin
+        if (release_edges >= 3)
+          stalls_model++;
+        else if (release_edges == 2 && release_on_edge)
+          stalls_unsure++;
+        if (release_edges >= 3 || (release_edges == 2 && release_on_edge)) begin
+          last_count_ns = $realtime;
+          note_counts();
+        end
+      end
+      if (smp_ready === 1'b1 && !core_configured) begin
+        core_configured = 1'b1;
+        configured_ns   = $realtime;
+      end
+    end
+  end
+
+  // ==========================================================================
   // Register port protocol
   // ==========================================================================
 
@@ -704,7 +792,8 @@
         if (count > REG_TIMEOUT)
           fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", addr));
       end
-      ack_edges = count;
+      ack_edges      = count;
+      access_edge_ns = $realtime - reg_drive_ns;
 
       if (epoch == reg_epoch) begin
         rdata = reg_rdata;
@@ -756,6 +845,7 @@
       ADDR_FRAMES_IN,
       ADDR_FRAMES_OUT,
       ADDR_SOF_ERRORS,
+      ADDR_SMP_STALLS,
       ADDR_STATUS:     return 1'b0;
       default:         value = '0;
     endcase
@@ -769,6 +859,8 @@
     reg_read(addr, value, done);
     if (done && fixed_value(addr, want) && value !== want)
       fail($sformatf("register 0x%04h reads %08h, expected %08h", addr, value, want));
+    if (done && !fixed_value(addr, want))
+      judge_counter(addr, value);
   endtask
 
   task automatic reg_check_value(input logic [15:0] addr, input logic [31:0] want, input string name);
@@ -787,19 +879,98 @@
     reg_check(ADDR_DECODER);
   endtask
 
-  // Counters cross by snapshot, so a read in traffic may trail the model by one frame
-  task automatic check_counters_in_traffic();
-    logic [31:0] value;
-    int          earlier;
+  task automatic check_stalls(input string name, output logic [31:0] value);
+    logic [31:0] excess;
     bit          done;
-    earlier = frames_in_model;
-    reg_read(ADDR_FRAMES_IN, value, done);
-    if (int'(value) > frames_in_model || int'(value) + 1 < earlier)
-      fail($sformatf("FRAMES_IN reads %0d in traffic, model %0d", value, frames_in_model));
-    earlier = frames_out_model;
-    reg_read(ADDR_FRAMES_OUT, value, done);
-    if (int'(value) > frames_out_model || int'(value) + 1 < earlier)
-      fail($sformatf("FRAMES_OUT reads %0d in traffic, model %0d", value, frames_out_model));
+    reg_read(ADDR_SMP_STALLS, value, done);
+    if (!done)
+      fail($sformatf("the read of %s was cut by a reset", name));
+    excess = value - stalls_model;
+    if (excess > 32'(stalls_unsure))
+      fail($sformatf("%s reads %0d, expected %0d%s", name, value, stalls_model,
+                     (stalls_unsure > 0) ? $sformatf(" to %0d", stalls_model + 32'(stalls_unsure)) : ""));
+  endtask
+
+  // Once both resets have been out for SNAPSHOT_AGE periods, a counter read lies between the
+  // counts of that age and those at the read edge. The core counts a stall one cycle after the
+  // bench, a frame or a stray smp_sof up to two, so the older bound is taken that much earlier.
+  function automatic void judge_counter(input logic [15:0] addr, input logic [31:0] value);
+    real         oldest_ns;
+    counts_t     older;
+    counts_t     newer;
+    logic [31:0] low;
+    logic [31:0] high;
+    int          index;
+    string       name;
+    bit          any_idle;
+    bit          any_busy;
+    real         until_ns;
+
+    oldest_ns = access_edge_ns - SNAPSHOT_AGE * reg_period_ns;
+    if (rst_core_n !== 1'b1 || rst_reg_n !== 1'b1 || core_fall_ns > core_release_ns ||
+        reg_fall_ns > reg_release_ns || max_real(core_release_ns, reg_release_ns) > oldest_ns)
+      return;
+    older = counts_before(oldest_ns - 2.0 * core_period_ns, 1'b0);
+    newer = counts_before(access_edge_ns, 1'b1);
+
+    case (addr)
+      ADDR_FRAMES_IN: begin
+        name  = "FRAMES_IN";
+        index = 0;
+        low   = 32'(older.frames_in);
+        high  = 32'(newer.frames_in);
+      end
+      ADDR_FRAMES_OUT: begin
+        name  = "FRAMES_OUT";
+        index = 1;
+        low   = 32'(older.frames_out);
+        high  = 32'(newer.frames_out);
+      end
+      ADDR_SOF_ERRORS: begin
+        name  = "SOF_ERRORS";
+        index = 2;
+        low   = 32'(older.sof_errors);
+        high  = 32'(newer.sof_errors);
+      end
+      ADDR_SMP_STALLS: begin
+        name  = "SMP_STALLS";
+        index = 3;
+        older = counts_before(oldest_ns - core_period_ns, 1'b0);
+        low   = older.stalls;
+        high  = newer.stalls + 32'(newer.stalls_unsure);
+      end
+      default: begin
+        // STATUS bit 1 follows FRAMES_IN against FRAMES_OUT over the same window
+        any_idle = 1'b0;
+        any_busy = 1'b0;
+        for (int i = 0; i < count_history.size(); i++) begin
+          until_ns = (i + 1 < count_history.size()) ? count_history[i + 1].time_ns : $realtime;
+          if (until_ns >= oldest_ns - 2.0 * core_period_ns && count_history[i].time_ns <= access_edge_ns) begin
+            if (count_history[i].frames_in == count_history[i].frames_out)
+              any_idle = 1'b1;
+            else
+              any_busy = 1'b1;
+          end
+        end
+        if (value[31:2] != 0 || (value[1] && !any_busy) || (!value[1] && !any_idle) ||
+            (!value[0] && core_configured && configured_ns < oldest_ns - 2.0 * core_period_ns))
+          fail($sformatf("STATUS reads %08h in traffic", value));
+        return;
+      end
+    endcase
+
+    if (value < low || value > high)
+      fail($sformatf("%s reads %0d in traffic, expected %0d to %0d", name, value, low, high));
+    if (last_read_resets[index] == reset_count && value < last_reads[index])
+      fail($sformatf("%s reads %0d after an earlier read of %0d", name, value, last_reads[index]));
+    last_reads[index]       = value;
+    last_read_resets[index] = reset_count;
+  endfunction
+
+  task automatic check_counters_in_traffic();
+    logic [15:0] addrs [5] = '{ADDR_FRAMES_IN, ADDR_FRAMES_OUT, ADDR_SOF_ERRORS, ADDR_SMP_STALLS, ADDR_STATUS};
+    foreach (addrs[i])
+      reg_check(addrs[i]);
   endtask
 
   // ==========================================================================
@@ -816,6 +987,11 @@
     frames_in_model  = 0;
     frames_out_model = 0;
     sof_errors_model = 0;
+    stalls_model     = 0;
+    stalls_unsure    = 0;
+    core_configured  = 1'b0;
+    reset_count++;
+    note_counts();
     while (beat_queue.size() > 0 && !frame_start(beat_queue[0]))
       beat_queue.delete(0);
     queue_flushed = 1'b1;
@@ -832,6 +1008,7 @@
   task automatic release_core_reset();
     rst_core_n      = 1'b1;
     core_release_ns = $realtime;
+    release_on_edge = last_core_edge_ns == $realtime;
   endtask
 
   // A frame start must not fall between the assertion of rst_reg_n and SETTLE_RESET periods
@@ -842,6 +1019,8 @@
     reg_reset_active = 1'b1;
     reg_judged       = 1'b1;
     rst_reg_n        = 1'b0;
+    reg_fall_ns      = $realtime;
+    reset_count++;
     reg_epoch++;
     reg_req          = 1'b0;
     reg_channel      = CHANNEL_RESET;
@@ -1017,9 +1196,18 @@
   // a level 1 symbol ends sub-windows 224 and 232, so the backward acquisition over the first
   // decides the second bit of the last. Weak positions in lower rows and columns keep those
   // bits out of the least reliable positions of R and C.
+  // Design 3: three groups of rows whose R output follows by hand, at ALPHA = 3 and BETA = 15.
+  // Rows 4a + 3 (a < 8) carry one error at column 0 that R corrects by syndrome 3 outside four
+  // weak positions. Rows 4a + 2 (a < 16) carry a weak one at column 40, and their second least
+  // reliable position is column 43 of the same tile, whose R value favours 0. Rows 64 to 79
+  // carry an error at column 113 that R corrects, in tile (19, 28), the last tile that D1
+  // writes to bank 1. The frame is sent alone, so R writes that tile back while the detector
+  // idles before D2. A lost correction, a tracked value on another bit of its tile or the D1
+  // value written again over R's each leave decision errors in C.
   function automatic void make_design(input int number, output logic [31:0] channel, output logic [31:0] decoder);
     int info_rows [4] = '{112, 115, 116, 119};
     int weak_rows [6] = '{3, 7, 11, 19, 115, 119};
+    int tracked_columns [4] = '{3, 43, 81, 85};
 
     design_code = '{default: '{default: 1'b0}};
     case (number)
@@ -1031,13 +1219,23 @@
         channel = 32'h0000_0006;
         decoder = 32'h0000_0F03;
       end
-      default: begin
+      2: begin
         channel = 32'h0000_000D;
         decoder = 32'h0000_0000;
         foreach (info_rows[i])
           for (int column = 15; column <= 17; column++)
             design_code[info_rows[i]][column] = 1'b1;
       end
+      default: begin
+        channel = 32'h0000_0006;
+        decoder = 32'h0000_0F03;
+        for (int a = 0; a < 8; a++)
+          design_code[4 * a + 3][1] = 1'b1;
+        for (int a = 0; a < 16; a++) begin
+          design_code[4 * a + 2][40] = 1'b1;
+          design_code[4 * a + 2][41] = 1'b1;
+        end
+      end
     endcase
     encode_design();
     transmit_design(channel);
@@ -1062,7 +1260,7 @@
           end
         end
       end
-      default: begin
+      2: begin
         place(112, 16, 2);
         place(116, 16, 2);
         place(115, 14, -25);
@@ -1074,6 +1272,23 @@
             place(weak_rows[i], 14, -26);
         end
       end
+      default: begin
+        for (int a = 0; a < 8; a++) begin
+          place(4 * a + 3, 0, 3);
+          for (int column = 41; column <= 53; column += 4)
+            place(4 * a + 3, column, -14);
+        end
+        for (int a = 0; a < 16; a++) begin
+          place(4 * a + 2, 40, 3);
+          foreach (tracked_columns[i])
+            place(4 * a + 2, tracked_columns[i], -14);
+        end
+        for (int row = 64; row < 80; row++) begin
+          place(row, 113, -9);
+          for (int column = 41; column <= 53; column += 4)
+            place(row, column, -14);
+        end
+      end
     endcase
   endfunction
 
@@ -1140,7 +1355,8 @@
 
   // The first read falls just past the snapshot age after the last count and both releases
   task automatic check_idle();
-    real settled_ns;
+    real         settled_ns;
+    logic [31:0] value;
 
     drain(60000);
     settled_ns = max_real(last_count_ns + core_period_ns, max_real(reg_release_ns, core_release_ns)) +
@@ -1150,6 +1366,7 @@
     reg_check_value(ADDR_FRAMES_IN,  frames_in_model,  "FRAMES_IN");
     reg_check_value(ADDR_FRAMES_OUT, frames_out_model, "FRAMES_OUT");
     reg_check_value(ADDR_SOF_ERRORS, sof_errors_model, "SOF_ERRORS");
+    check_stalls("SMP_STALLS", value);
     reg_check_value(ADDR_STATUS,     STATUS_IDLE,      "STATUS");
     check_config_registers();
   endtask
@@ -1223,10 +1440,11 @@
 
     wait_smp_ready(2000);
     check_config_registers();
-    reg_check(16'h001C);
+    reg_check(16'h0020);
     reg_check_value(ADDR_FRAMES_IN,  0,           "FRAMES_IN");
     reg_check_value(ADDR_FRAMES_OUT, 0,           "FRAMES_OUT");
     reg_check_value(ADDR_SOF_ERRORS, 0,           "SOF_ERRORS");
+    reg_check_value(ADDR_SMP_STALLS, 0,           "SMP_STALLS");
     reg_check_value(ADDR_STATUS,     STATUS_IDLE, "STATUS");
   endtask
 
@@ -1250,6 +1468,37 @@
     check_idle();
   endtask
 
+  // SMP_STALLS read once settled and then at each frame start must keep one value
+  task automatic check_steady_stalls(input int frames);
+    logic [31:0] steady;
+    logic [31:0] value;
+    bit          done;
+    real         settled_ns;
+
+    settled_ns = $realtime + core_period_ns + SNAPSHOT_AGE * reg_period_ns;
+    while ($realtime <= settled_ns)
+      @(posedge clk_reg);
+    check_stalls("SMP_STALLS at the start of the steady state", steady);
+
+    for (int n = frames_opened; n < frames; n++) begin
+      while (frames_opened <= n)
+        @(posedge clk_core);
+      reg_read(ADDR_SMP_STALLS, value, done);
+      if (value !== steady)
+        fail($sformatf("half rate: SMP_STALLS reads %0d at the start of frame %0d, %0d before", value, n, steady));
+    end
+
+    while (beat_queue.size() > 0 || frame_open)
+      @(posedge clk_core);
+    settled_ns = $realtime + core_period_ns + SNAPSHOT_AGE * reg_period_ns;
+    while ($realtime <= settled_ns)
+      @(posedge clk_reg);
+    reg_read(ADDR_SMP_STALLS, value, done);
+    if (value !== steady)
+      fail($sformatf("half rate: SMP_STALLS reads %0d after the last beat, %0d in the steady state", value, steady));
+    $display("half rate: SMP_STALLS %0d through frames %0d to %0d", steady, HALF_RATE_FRAME, frames - 1);
+  endtask
+
   task automatic test_half_rate();
     int  frames;
     real mean;
@@ -1263,7 +1512,10 @@
     while (!(frames_opened >= HALF_RATE_FRAME && !frame_open))
       @(posedge clk_core);
     half_check = 1'b1;
-    wait_input_taken(40000);
+    fork
+      wait_input_taken(40000);
+      check_steady_stalls(frames);
+    join
     half_check = 1'b0;
     check_stream(frames, 20000);
 
@@ -1285,13 +1537,33 @@
     offer_percent = 75;
     foreach (order[i])
       send_frame(order[i]);
-    check_stream($size(order), 120000);
+    stream_with_reads($size(order), 120000);
     ready_mode = READY_ALWAYS;
     check_idle();
+    $display("backpressure: %0d frames, SMP_STALLS %0d", $size(order), stalls_model);
+    if (stalls_model == 0)
+      fail("backpressure: smp_ready never low for an offered beat");
 
     stream_frames(STREAM_FRAMES);
   endtask
 
+  // Counter reads at random times while the frames run
+  task automatic stream_with_reads(input int total, input int timeout);
+    bit running;
+    running = 1'b1;
+    fork
+      begin
+        check_stream(total, timeout);
+        running = 1'b0;
+      end
+      while (running) begin
+        wait_reg($urandom_range(150, 10));
+        if (running)
+          check_counters_in_traffic();
+      end
+    join
+  endtask
+
   // Noisy frames in runs that share one configuration, so that the source can outrun the block
   task automatic stream_frames(input int count);
     int noisy [8] = '{3, 4, 5, 6, 7, 8, 9, 15};
@@ -1318,11 +1590,11 @@
         sent++;
       end
     end
-    check_stream(total, 400000);
+    stream_with_reads(total, 400000);
     offer_mode = OFFER_FULL;
     ready_mode = READY_ALWAYS;
-    $display("stream: %0d frames, %0d smp_sof beats inside frames, smp_ready low inside frames in %0d cycles",
-             count, sof_errors_model, inside_stalls);
+    $display("stream: %0d frames, %0d smp_sof beats inside frames, smp_ready low inside frames in %0d cycles, SMP_STALLS %0d",
+             count, sof_errors_model, inside_stalls, stalls_model);
     if (sof_errors_model == 0)
       fail("stream: no smp_sof beat was sent inside a frame");
     check_idle();
@@ -1344,9 +1616,13 @@
     check_stream(4, 40000);
     check_idle();
 
-    for (int number = 0; number < DESIGNS; number++)
+    for (int number = 0; number < BURST_DESIGNS; number++)
       send_designed(number);
-    check_stream(4 + DESIGNS, 40000);
+    check_stream(4 + BURST_DESIGNS, 40000);
+    check_idle();
+
+    send_designed(BURST_DESIGNS);
+    check_stream(5 + BURST_DESIGNS, 30000);
     check_idle();
   endtask
 
@@ -1435,6 +1711,22 @@
     if (min_margin_periods > SETTLE_WRITE + 1.5)
       fail("config: no frame started within 1.5 clk_reg periods of the settle limit");
     check_idle();
+
+    // At CORE_SLOW_NS the snapshot acknowledge reaches the register block more than one
+    // clk_reg period after its request, so the counters only follow if each request waits for it.
+    set_core_period(CORE_SLOW_NS);
+    send_frame(12);
+    check_stream(total + 1, 60000);
+    check_idle();
+  endtask
+
+  task automatic set_core_period(input real period_ns);
+    @(posedge clk_core);
+    core_period_ns = period_ns;
+    core_high_ns   = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
+    core_low_ns    = period_ns - core_high_ns;
+    core_drive_ns  = 0.2 * period_ns;
+    $display("clk_core now %0.3f ns", period_ns);
   endtask
 
   // The next frame start is offered through the reset, so it is there in the first cycle after release
@@ -1448,14 +1740,34 @@
       send_frame(next);
     end
     assert_core_reset();
-    hold_reset_minimum();
+    fork
+      hold_reset_minimum();
+      begin
+        wait_reg(CLEARED_EDGE - 2);
+        reg_check_value(ADDR_SMP_STALLS, 0, "SMP_STALLS at the fifth clk_reg edge of a core reset");
+      end
+    join
     check_config_registers();
     wait_core($urandom_range(30));
     #(0.3 * core_period_ns);
     if (!(smp_valid === 1'b1 && smp_sof === 1'b1))
       fail("bench: no frame start offered at the core reset release");
     release_core_reset();
-    check_start_after_core_reset();
+    fork
+      check_start_after_core_reset();
+      read_at_core_release();
+    join
+  endtask
+
+  // A read raised with the release is performed at the next clk_reg edge and finds the counters cleared
+  task automatic read_at_core_release();
+    logic [31:0] value;
+    bit          done;
+    reg_access(1'b0, ADDR_SMP_STALLS, '0, 1'b1, value, done);
+    if (!done || value !== 32'd0)
+      fail($sformatf("SMP_STALLS reads %0d in the first cycle after rst_core_n", value));
+    if (ack_edges != 1)
+      fail($sformatf("first access after rst_core_n performed at clk_reg edge %0d", ack_edges));
   endtask
 
   // Frames queued in the bench are dropped as well, and a new configuration is written in the reset
@@ -1466,16 +1778,18 @@
     pushed_cases.delete();
     assert_core_reset();
     wait_reg(CLEARED_EDGE - 2);
-    reg_check_value(ADDR_FRAMES_IN, 0, "FRAMES_IN at the fifth clk_reg edge of a core reset");
-    reg_check_value(ADDR_STATUS,    0, "STATUS early in a core reset");
+    reg_check_value(ADDR_FRAMES_IN,  0, "FRAMES_IN at the fifth clk_reg edge of a core reset");
+    reg_check_value(ADDR_STATUS,     0, "STATUS early in a core reset");
+    reg_check_value(ADDR_SMP_STALLS, 0, "SMP_STALLS early in a core reset");
     next = pick_case(1'b0);
     while (config_is(next, reg_channel, reg_decoder))
       next = pick_case(1'b0);
     send_frame(next);
     wait_reg(SETTLE_WRITE);
     check_config_registers();
-    reg_check_value(ADDR_FRAMES_IN, 0, "FRAMES_IN in core reset");
-    reg_check_value(ADDR_STATUS,    0, "STATUS in core reset");
+    reg_check_value(ADDR_FRAMES_IN,  0, "FRAMES_IN in core reset");
+    reg_check_value(ADDR_STATUS,     0, "STATUS in core reset");
+    reg_check_value(ADDR_SMP_STALLS, 0, "SMP_STALLS in core reset");
     #(0.3 * core_period_ns);
     if (!(smp_valid === 1'b1 && smp_sof === 1'b1))
       fail("bench: no frame start offered at the core reset release");
@@ -1493,6 +1807,9 @@
     target = $urandom_range(850, 50);
     while (frames_done == 0 && out_beat < target)
       @(posedge clk_core);
+    if (stalls_model == 0)
+      fail("core reset: no stall counted before the reset");
+    check_counters_in_traffic();
     core_reset_mid_traffic();
     drain(60000);
     check_idle();
@@ -1566,6 +1883,70 @@
     send_frame(pick_case(1'b1));
     check_stream(6, 30000);
     check_idle();
+
+    stalls_through_reg_reset();
+  endtask
+
+  // With dec_ready low the frames fill the sample slots, and the random beats queued behind
+  // them wait at the port, so the core counts a stall at every edge through the reset. The
+  // beats are not frame starts, so the reset need not wait for one to be taken.
+  task automatic stalls_through_reg_reset();
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] kept;
+    logic [31:0] at_release;
+    bit          done;
+    int          total;
+    int          cycles;
+
+    total         = frames_done + HELD_FRAMES;
+    ready_mode    = READY_RANDOM;
+    ready_percent = 0;
+    for (int i = 0; i < HELD_FRAMES; i++)
+      send_frame(pick_case(1'b1));
+    push_random(HELD_BEATS, 0);
+
+    cycles  = 0;
+    earlier = stalls_model;
+    while (pushed_cases.size() > 0 || frame_open || stalls_model < earlier + HELD_STALLS) begin
+      @(posedge clk_core);
+      if (pushed_cases.size() > 0 || frame_open)
+        earlier = stalls_model;
+      if (++cycles > STALL_LIMIT / 2)
+        fail("reg reset: the beats behind the held frames were not stalled");
+    end
+    check_counters_in_traffic();
+
+    kept = stalls_model;
+    assert_reg_reset();
+    hold_reset_minimum();
+    #(0.3 * reg_period_ns);
+    release_reg_reset();
+    at_release = stalls_model;
+    reg_access(1'b0, ADDR_SMP_STALLS, '0, 1'b1, value, done);
+    if (!done || value !== 32'd0)
+      fail($sformatf("SMP_STALLS reads %0d at once after rst_reg_n, before the first snapshot", value));
+    if (ack_edges != REG_FIRST_EDGE && ack_edges != REG_FIRST_EDGE + 1)
+      fail($sformatf("first access after rst_reg_n performed at clk_reg edge %0d after the release", ack_edges));
+
+    wait_reg(SNAPSHOT_AGE);
+    reg_read(ADDR_SMP_STALLS, value, done);
+    if (!done || value < at_release)
+      fail($sformatf("SMP_STALLS reads %0d after rst_reg_n, %0d counted by its release", value, at_release));
+    judge_counter(ADDR_SMP_STALLS, value);
+    $display("reg reset: SMP_STALLS %0d at the assertion, %0d at the release, %0d read after it", kept, at_release, value);
+
+    // The waiting beats are withdrawn while smp_ready is low, and the edges that they were
+    // offered for must stay counted
+    @(posedge clk_core);
+    #(0.5 * core_period_ns);
+    if (smp_valid !== 1'b1 || smp_ready === 1'b1)
+      fail("reg reset: the beats behind the held frames no longer wait");
+    beat_queue.delete();
+
+    ready_mode = READY_ALWAYS;
+    check_stream(total, 60000);
+    check_idle();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1574,10 +1955,11 @@
 
   task automatic random_registers(input int accesses);
     logic [15:0] addr;
-    logic [15:0] addrs [11] = '{ADDR_ID, ADDR_CHANNEL, ADDR_DECODER, ADDR_FRAMES_IN, ADDR_FRAMES_OUT,
-                                ADDR_SOF_ERRORS, ADDR_STATUS, 16'h001C, 16'h0400, 16'h0005, 16'h000A};
+    logic [15:0] addrs [12] = '{ADDR_ID, ADDR_CHANNEL, ADDR_DECODER, ADDR_FRAMES_IN, ADDR_FRAMES_OUT,
+                                ADDR_SOF_ERRORS, ADDR_STATUS, ADDR_SMP_STALLS, 16'h0020, 16'h0400,
+                                16'h0005, 16'h000A};
     for (int i = 0; i < accesses; i++) begin
-      addr = addrs[$urandom_range(10)];
+      addr = addrs[$urandom_range(11)];
       if ($urandom_range(1))
         reg_write(addr, $urandom);
       else
@@ -1908,6 +2290,16 @@
     frames_in_model    = 0;
     frames_out_model   = 0;
     sof_errors_model   = 0;
+    stalls_model       = 0;
+    stalls_unsure      = 0;
+    reset_count        = 0;
+    last_reads         = '{default: '0};
+    last_read_resets   = '{default: -1};
+    last_core_edge_ns  = -1.0e9;
+    release_edges      = 0;
+    release_on_edge    = 1'b0;
+    core_configured    = 1'b0;
+    configured_ns      = -1.0e9;
     reg_channel        = CHANNEL_RESET;
     reg_decoder        = DECODER_RESET;
     reg_lock           = 1'b0;
@@ -1920,6 +2312,8 @@
     reg_release_ns     = -1.0e9;
     core_release_ns    = -1.0e9;
     core_fall_ns       = -1.0e9;
+    reg_fall_ns        = -1.0e9;
+    access_edge_ns     = -1.0e9;
     last_count_ns      = -1.0e9;
     min_margin_periods = 1.0e9;
     reg_prev_valid     = 1'b0;
@@ -1946,6 +2340,7 @@
     reg_drive_ns  = 0.2 * reg_period_ns;
     $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period_ns, reg_period_ns);
 
+    note_counts();
     load_vectors();
     build_syndrome_table();
     start_bench();
