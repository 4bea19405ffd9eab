diff -ru a/rtl/teq_ctrl.sv b/rtl/teq_ctrl.sv
--- a/rtl/teq_ctrl.sv
+++ b/rtl/teq_ctrl.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]  in_sslot,
   input  logic        in_done,
   input  logic        sof_error,
+  input  logic        smp_stall,
   output logic [2:0]  sslot_free,
   output logic        cfg_ready,
 
@@ -61,7 +62,8 @@
   // status crossing
   input  logic        snap_req,
   output logic        snap_ack,
-  output logic [96:0] snap_bus
+  output logic [128:0] snap_bus,
+  output logic        snap_valid
 );
 
   // --------------------------------------------------------------------------
@@ -102,8 +104,15 @@
 
   // The bus is copied on the second cycle that the toggle differs, which
   // leaves one full cycle for the bus bits to settle after the toggle.
+  // Until the first copy after a core reset, a change of the toggle to 0 is
+  // followed without a copy. u_regs clears a toggle left at 1 before its
+  // first transfer after a core reset, and that clear can arrive after the
+  // reset has ended. The first transfer always sets the toggle.
+  logic cfg_drop;
+
   assign cfg_change = cfg_req_sync ^ cfg_ack;
-  assign cfg_load   = cfg_change & cfg_seen;
+  assign cfg_drop   = ~cfg_ready & ~cfg_req_sync;
+  assign cfg_load   = rst_n & cfg_change & cfg_seen & ~cfg_drop;
 
   // In reset the acknowledge follows the toggle, so a transfer that was in
   // flight is dropped and the first copy after reset is the one that u_regs
@@ -115,9 +124,11 @@
       cfg_ack   <= cfg_req_sync;
       cfg_ready <= 1'b0;
     end else begin
-      cfg_seen <= cfg_change & ~cfg_load;
+      cfg_seen <= cfg_change & ~cfg_load & ~cfg_drop;
+      if (cfg_load || cfg_drop) begin
+        cfg_ack <= cfg_req_sync;
+      end
       if (cfg_load) begin
-        cfg_ack   <= cfg_req_sync;
         cfg_ready <= 1'b1;
       end
     end
@@ -384,12 +395,14 @@
   logic [31:0] frames_in;
   logic [31:0] frames_out;
   logic [31:0] sof_errors;
+  logic [31:0] smp_stalls;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frames_in  <= '0;
       frames_out <= '0;
       sof_errors <= '0;
+      smp_stalls <= '0;
     end else begin
       if (in_sof) begin
         frames_in <= frames_in + 32'd1;
@@ -400,20 +413,34 @@
       if (sof_error) begin
         sof_errors <= sof_errors + 32'd1;
       end
+      if (smp_stall) begin
+        smp_stalls <= smp_stalls + 32'd1;
+      end
     end
   end
 
+  // The acknowledge follows the request in reset too, where no snapshot is
+  // taken, so no acknowledge of a request from before a reset is left to
+  // meet a later one
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      snap_ack <= 1'b0;
-    end else if (snap_req_sync != snap_ack) begin
-      snap_ack <= snap_req_sync;
+    snap_ack <= snap_req_sync;
+  end
+
+  // The bus is written at every acknowledge, in reset too, because the fall
+  // of rst_n is asynchronous and its flops could take it on either side of
+  // one edge. snap_valid alone samples rst_n. When it sees rst_n high, the
+  // counters saw it high at the edge before, so the bus is a whole snapshot.
+  always_ff @(posedge clk) begin
+    if (snap_req_sync != snap_ack) begin
+      snap_bus <= {smp_stalls, cfg_ready, sof_errors, frames_out, frames_in};
     end
   end
 
+  // u_regs can see an acknowledge given in reset before it sees the reset,
+  // so each acknowledge says whether it came with a snapshot
   always_ff @(posedge clk) begin
-    if (rst_n && (snap_req_sync != snap_ack)) begin
-      snap_bus <= {cfg_ready, sof_errors, frames_out, frames_in};
+    if (snap_req_sync != snap_ack) begin
+      snap_valid <= rst_n;
     end
   end
 
diff -ru a/rtl/teq_det.sv b/rtl/teq_det.sv
--- a/rtl/teq_det.sv
+++ b/rtl/teq_det.sv
@@ -442,6 +442,14 @@
     end
   end
 
+  // At W = 8, window 7's first acquisition word is looked up in the pass_take
+  // cycle itself, one edge before the new pass's context is valid, so that
+  // lookup is taken from the pass inputs.
+  logic acquire_take_hit;
+
+  assign acquire_take_hit = pass_take && forward_slot_hit && forward_window != 3'd0 &&
+                            32'(forward_window) < WINDOWS && acquire_shift == 12'sd0;
+
   // Lookup stage
   logic [2:0] lookup_valid;
   logic [2:0] lookup_window [2];
@@ -453,7 +461,7 @@
     if (!rst_n)
       lookup_valid <= 3'd0;
     else
-      lookup_valid <= {acquire_req_hit[0] || acquire_req_hit[1],
+      lookup_valid <= {acquire_req_hit[0] || acquire_req_hit[1] || acquire_take_hit,
                        backward_req_hit[0] || backward_req_hit[1],
                        forward_req_hit[0] || forward_req_hit[1]};
   end
@@ -465,7 +473,8 @@
     lookup_window[1] <= backward_window;
     lookup_sub[1]    <= backward_req_hit[1] ? backward_req_sub[1] : backward_req_sub[0];
     lookup_slot[1]   <= backward_req_hit[1] ? context_sslot[1] : context_sslot[0];
-    lookup_slot[2]   <= acquire_req_hit[1] ? context_sslot[1] : context_sslot[0];
+    lookup_slot[2]   <= acquire_req_hit[1] ? context_sslot[1] :
+                        acquire_take_hit   ? pass_sslot       : context_sslot[0];
     lookup_odd       <= {backward_odd, forward_odd};
   end
 
diff -ru a/rtl/teq_regs.sv b/rtl/teq_regs.sv
--- a/rtl/teq_regs.sv
+++ b/rtl/teq_regs.sv
@@ -23,7 +23,8 @@
   // status crossing
   output logic        snap_req,
   input  logic        snap_ack,
-  input  logic [96:0] snap_bus
+  input  logic [128:0] snap_bus,
+  input  logic        snap_valid
 );
 
   // --------------------------------------------------------------------------
@@ -37,13 +38,15 @@
   localparam logic [15:0] ADDR_FRAMES_OUT = 16'h0010;
   localparam logic [15:0] ADDR_SOF_ERRORS = 16'h0014;
   localparam logic [15:0] ADDR_STATUS     = 16'h0018;
+  localparam logic [15:0] ADDR_SMP_STALLS = 16'h001C;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5445_5131;
+  localparam logic [31:0] ID_VALUE        = 32'h5445_5132;
 
   localparam logic [3:0]  LEVEL_RESET     = 4'd6;
   localparam logic [4:0]  H1_RESET        = 5'd6;
   localparam logic [1:0]  ALPHA_RESET     = 2'd1;
   localparam logic [3:0]  BETA_RESET      = 4'd6;
+  localparam logic [14:0] CFG_RESET       = {BETA_RESET, ALPHA_RESET, H1_RESET, LEVEL_RESET};
 
   // --------------------------------------------------------------------------
   // Synchronizers
@@ -73,6 +76,7 @@
   logic [31:0] status_frames_in;
   logic [31:0] status_frames_out;
   logic [31:0] status_sof_errors;
+  logic [31:0] status_smp_stalls;
   logic        status_cfg_ready;
   logic [31:0] read_value;
 
@@ -113,6 +117,7 @@
       ADDR_FRAMES_OUT: read_value = status_frames_out;
       ADDR_SOF_ERRORS: read_value = status_sof_errors;
       ADDR_STATUS:     read_value = {30'd0, status_frames_in != status_frames_out, core_alive & status_cfg_ready};
+      ADDR_SMP_STALLS: read_value = status_smp_stalls;
       default:         read_value = 32'd0;
     endcase
   end
@@ -131,36 +136,69 @@
 
   logic [14:0] cfg_regs;
   logic        cfg_pending;
+  logic        cfg_clear;
   logic        resend;
+  logic        restart;
+  logic        send_reset;
+  logic        bus_load;
   logic        launch;
 
   assign cfg_regs    = {beta, alpha, h1, level};
   assign cfg_pending = cfg_req ^ cfg_ack_sync;
-  assign launch      = core_alive & ~cfg_pending & (resend | (cfg_regs != cfg_bus));
+  assign cfg_clear   = restart & cfg_req & ~cfg_pending;
+  assign bus_load    = core_alive & ~cfg_pending & ~cfg_clear & (resend | (cfg_regs != cfg_bus));
+  assign launch      = rst_n & bus_load;
 
   // A core reset is seen through the synchronized core reset, and the whole
-  // configuration goes again once the core is back.
+  // configuration goes again once the core is back. A register block reset
+  // alone leaves the toggle as it is, so a transfer in flight ends with its
+  // own bus value before the reset values follow.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!core_alive) begin
+      resend  <= 1'b1;
+      restart <= 1'b1;
+    end else if (!rst_n) begin
       resend  <= 1'b1;
+    end else if (launch) begin
+      resend  <= 1'b0;
+      restart <= 1'b0;
+    end
+  end
+
+  // After a core reset the first transfer must set the toggle, because the
+  // core follows a change to 0 without a copy until then. A toggle left at 1
+  // is cleared first, with no transfer pending, so the clear never meets a
+  // copy. Both resets together clear it at once, which defines the toggles
+  // after power-on.
+  always_ff @(posedge clk) begin
+    if (!core_alive && !rst_n) begin
       cfg_req <= 1'b0;
-    end else begin
-      if (!core_alive) begin
-        resend <= 1'b1;
-      end else if (launch) begin
-        resend <= 1'b0;
-      end
-      if (launch) begin
-        cfg_req <= ~cfg_req;
-      end
+    end else if (cfg_clear) begin
+      cfg_req <= 1'b0;
+    end else if (launch) begin
+      cfg_req <= ~cfg_req;
+    end
+  end
+
+  // The first transfer after a register block reset carries the reset
+  // values even when it has to wait for one from before the reset, and a
+  // write made in that wait follows it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      send_reset <= 1'b1;
+    end else if (launch) begin
+      send_reset <= 1'b0;
     end
   end
 
   // The bus has no reset, because clearing it could tear a copy that the core
-  // is making; it only changes at a launch.
+  // is making. It loads whenever a launch could go, in reset too, because the
+  // fall of rst_n is asynchronous and could reach cfg_req and the bus bits on
+  // opposite sides of one edge. With no transfer pending the core copies
+  // nothing, so a load without a launch is never seen.
   always_ff @(posedge clk) begin
-    if (launch) begin
-      cfg_bus <= cfg_regs;
+    if (bus_load) begin
+      cfg_bus <= send_reset ? CFG_RESET : cfg_regs;
     end
   end
 
@@ -169,22 +207,44 @@
   // --------------------------------------------------------------------------
 
   logic snap_wait;
+  logic snap_pending;
   logic snap_arrived;
-  logic snap_next;
+  logic snap_valid_sampled;
 
-  assign snap_arrived = snap_wait & (snap_ack_sync == snap_req);
-  assign snap_next    = ~snap_wait | snap_arrived;
+  assign snap_pending = snap_req ^ snap_ack_sync;
+  assign snap_arrived = snap_wait & ~snap_pending;
 
+  // A request goes only with none in flight, and a snapshot is copied only
+  // when it answers a request made while neither reset was seen, so a
+  // snapshot in flight at a reset is let in without a copy. Both resets
+  // together clear the toggle, as for the configuration. An acknowledge
+  // that the core gave in reset carries no snapshot and is let in without a
+  // copy too, because the reset can reach core_alive an edge after it.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!core_alive && !rst_n) begin
       snap_req  <= 1'b0;
       snap_wait <= 1'b0;
-    end else if (snap_next) begin
+    end else if (!core_alive || !rst_n) begin
+      snap_wait <= 1'b0;
+    end else if (!snap_pending) begin
       snap_req  <= ~snap_req;
       snap_wait <= 1'b1;
     end
   end
 
+  // snap_valid is loaded with the acknowledge and has settled a full period
+  // before the synchronizer shows it, like the bus. It enters one flop only,
+  // so its crossing stays one wire under the 943 ps bound and the fan-out to
+  // the status registers is timed in clk_reg. The flop samples while a
+  // request is pending, which takes in the last edge before the
+  // synchronized acknowledge, and holds once it has arrived, so it is a
+  // held crossing qualified by the acknowledge's synchronizer, as the bus is.
+  always_ff @(posedge clk) begin
+    if (snap_pending) begin
+      snap_valid_sampled <= snap_valid;
+    end
+  end
+
   // Counters read zero while the core is in reset
   always_ff @(posedge clk) begin
     if (!rst_n || !core_alive) begin
@@ -192,11 +252,13 @@
       status_frames_out <= '0;
       status_sof_errors <= '0;
       status_cfg_ready  <= 1'b0;
-    end else if (snap_arrived) begin
+      status_smp_stalls <= '0;
+    end else if (snap_arrived && snap_valid_sampled) begin
       status_frames_in  <= snap_bus[31:0];
       status_frames_out <= snap_bus[63:32];
       status_sof_errors <= snap_bus[95:64];
       status_cfg_ready  <= snap_bus[96];
+      status_smp_stalls <= snap_bus[128:97];
     end
   end
 
diff -ru a/rtl/teq_sbuf.sv b/rtl/teq_sbuf.sv
--- a/rtl/teq_sbuf.sv
+++ b/rtl/teq_sbuf.sv
@@ -19,6 +19,7 @@
   output logic [1:0]   in_sslot,
   output logic         in_done,
   output logic         sof_error,
+  output logic         smp_stall,
   input  logic         cfg_ready,
 
   // detector reads: bus 0 forward, bus 1 backward, bus 2 forward acquisition
@@ -63,9 +64,11 @@
       word_index <= 9'd0;
       in_sof     <= 1'b0;
       sof_error  <= 1'b0;
+      smp_stall  <= 1'b0;
     end else begin
       in_sof    <= accept && !frame_open && smp_sof;
       sof_error <= accept && frame_open && smp_sof;
+      smp_stall <= smp_valid && !smp_ready_int;
       if (accept && !frame_open && smp_sof) begin
         frame_open <= 1'b1;
         frame_slot <= next_slot;
diff -ru a/rtl/walleye_teq.sv b/rtl/walleye_teq.sv
--- a/rtl/walleye_teq.sv
+++ b/rtl/walleye_teq.sv
@@ -87,6 +87,7 @@
   logic [1:0]  in_sslot;
   logic        in_done;
   logic        sof_error;
+  logic        smp_stall;
   logic        cfg_ready;
 
   logic        pass_valid;
@@ -134,7 +135,8 @@
   logic        cfg_ack;
   logic        snap_req;
   logic        snap_ack;
-  logic [96:0] snap_bus;
+  logic [128:0] snap_bus;
+  logic        snap_valid;
 
   // --------------------------------------------------------------------------
   // Extrinsic nets
@@ -185,6 +187,7 @@
     .in_sslot      (in_sslot),
     .in_done       (in_done),
     .sof_error     (sof_error),
+    .smp_stall     (smp_stall),
     .cfg_ready     (cfg_ready),
     .read_valid    (read_valid),
     .read_bank     (read_bank),
@@ -347,6 +350,7 @@
     .in_sslot        (in_sslot),
     .in_done         (in_done),
     .sof_error       (sof_error),
+    .smp_stall       (smp_stall),
     .sslot_free      (sslot_free),
     .cfg_ready       (cfg_ready),
     .pass_valid      (pass_valid),
@@ -381,7 +385,8 @@
     .cfg_ack         (cfg_ack),
     .snap_req        (snap_req),
     .snap_ack        (snap_ack),
-    .snap_bus        (snap_bus)
+    .snap_bus        (snap_bus),
+    .snap_valid      (snap_valid)
   );
 
   teq_regs u_regs (
@@ -399,7 +404,8 @@
     .cfg_ack    (cfg_ack),
     .snap_req   (snap_req),
     .snap_ack   (snap_ack),
-    .snap_bus   (snap_bus)
+    .snap_bus   (snap_bus),
+    .snap_valid (snap_valid)
   );
 
 endmodule
