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
 
@@ -61,7 +62,7 @@
   // status crossing
   input  logic        snap_req,
   output logic        snap_ack,
-  output logic [96:0] snap_bus
+  output logic [128:0] snap_bus
 );
 
   // --------------------------------------------------------------------------
@@ -384,12 +385,14 @@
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
@@ -400,6 +403,9 @@
       if (sof_error) begin
         sof_errors <= sof_errors + 32'd1;
       end
+      if (smp_stall) begin
+        smp_stalls <= smp_stalls + 32'd1;
+      end
     end
   end
 
@@ -413,7 +419,7 @@
 
   always_ff @(posedge clk) begin
     if (rst_n && (snap_req_sync != snap_ack)) begin
-      snap_bus <= {cfg_ready, sof_errors, frames_out, frames_in};
+      snap_bus <= {smp_stalls, cfg_ready, sof_errors, frames_out, frames_in};
     end
   end
 
diff -ru a/rtl/teq_regs.sv b/rtl/teq_regs.sv
--- a/rtl/teq_regs.sv
+++ b/rtl/teq_regs.sv
@@ -23,7 +23,7 @@
   // status crossing
   output logic        snap_req,
   input  logic        snap_ack,
-  input  logic [96:0] snap_bus
+  input  logic [128:0] snap_bus
 );
 
   // --------------------------------------------------------------------------
@@ -37,8 +37,9 @@
   localparam logic [15:0] ADDR_FRAMES_OUT = 16'h0010;
   localparam logic [15:0] ADDR_SOF_ERRORS = 16'h0014;
   localparam logic [15:0] ADDR_STATUS     = 16'h0018;
+  localparam logic [15:0] ADDR_SMP_STALLS = 16'h001C;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5445_5131;
+  localparam logic [31:0] ID_VALUE        = 32'h5445_5132;
 
   localparam logic [3:0]  LEVEL_RESET     = 4'd6;
   localparam logic [4:0]  H1_RESET        = 5'd6;
@@ -73,6 +74,7 @@
   logic [31:0] status_frames_in;
   logic [31:0] status_frames_out;
   logic [31:0] status_sof_errors;
+  logic [31:0] status_smp_stalls;
   logic        status_cfg_ready;
   logic [31:0] read_value;
 
@@ -113,6 +115,7 @@
       ADDR_FRAMES_OUT: read_value = status_frames_out;
       ADDR_SOF_ERRORS: read_value = status_sof_errors;
       ADDR_STATUS:     read_value = {30'd0, status_frames_in != status_frames_out, core_alive & status_cfg_ready};
+      ADDR_SMP_STALLS: read_value = status_smp_stalls;
       default:         read_value = 32'd0;
     endcase
   end
@@ -192,11 +195,13 @@
       status_frames_out <= '0;
       status_sof_errors <= '0;
       status_cfg_ready  <= 1'b0;
+      status_smp_stalls <= '0;
     end else if (snap_arrived) begin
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
@@ -134,7 +135,7 @@
   logic        cfg_ack;
   logic        snap_req;
   logic        snap_ack;
-  logic [96:0] snap_bus;
+  logic [128:0] snap_bus;
 
   // --------------------------------------------------------------------------
   // Extrinsic nets
@@ -185,6 +186,7 @@
     .in_sslot      (in_sslot),
     .in_done       (in_done),
     .sof_error     (sof_error),
+    .smp_stall     (smp_stall),
     .cfg_ready     (cfg_ready),
     .read_valid    (read_valid),
     .read_bank     (read_bank),
@@ -347,6 +349,7 @@
     .in_sslot        (in_sslot),
     .in_done         (in_done),
     .sof_error       (sof_error),
+    .smp_stall       (smp_stall),
     .sslot_free      (sslot_free),
     .cfg_ready       (cfg_ready),
     .pass_valid      (pass_valid),
