Release 1.4 (interface specification, Sequencer; plan, ECO 4): tracking with the frame sync running and without
frame lock ends after eight frequency detector windows (16 frames), and the sequencer returns to FREQ_ACQ by itself;
REVISION 32'h0000_0104. Applied after eco3_rtl.patch.

--- a/rtl/prml_acq_seq.sv
+++ b/rtl/prml_acq_seq.sv
@@ -13,6 +13,7 @@
   input  logic        core_in_reset,     // CORE_IN_RESET or RELOAD
   input  logic        fd_settled,
   input  logic        frame_lock,
+  input  logic        track_expired,     // tracking without frame lock reached its limit
   // COMMAND CROSSING
   output logic        command_send,
   output logic [3:0]  command_word,      // {sync_enable, lms_enable, mode}
@@ -110,6 +111,7 @@
         FREQ_ACQ:  if (fd_settled && settled_judged) state_next = PHASE_ACQ;
         PHASE_ACQ: if (phase_done) state_next = TRACK;
         TRACK:     if (frame_lock) state_next = LOCKED;
+                   else if (track_expired) state_next = FREQ_ACQ;
         LOCKED:    if (!frame_lock) state_next = FREQ_ACQ;
         default:   state_next = IDLE;
       endcase
--- a/rtl/prml_ahb_regs.sv
+++ b/rtl/prml_ahb_regs.sv
@@ -50,8 +50,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5052_4D4C;
-  // Release 1.3: major 1, minor 3. Releases 1.0 and 1.1 read 0 at this address.
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  // Release 1.4: major 1, minor 4. Releases 1.0 and 1.1 read 0 at this address.
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;
   localparam logic [15:0] PHASE_TIME_RESET = 16'd14;
 
   localparam logic [9:0] ADDRESS_ID             = 10'd0;
--- a/rtl/prml_channel.sv
+++ b/rtl/prml_channel.sv
@@ -81,6 +81,7 @@
   logic        frame_lock;
   logic        timing_lock;
   logic        fd_settled;
+  logic        run_update;
   logic        sync_hit;
   logic        sync_lost;
   logic        overflow;
@@ -125,6 +126,7 @@
     .frame_lock           (frame_lock),
     .timing_lock          (timing_lock),
     .fd_settled           (fd_settled),
+    .fd_window            (run_update),
     .sync_hit             (sync_hit),
     .sync_lost            (sync_lost),
     .overflow             (overflow),
@@ -159,7 +161,6 @@
   logic signed [11:0]      phase_error;
   logic                    phase_valid;
   logic signed [11:0]      run_error;
-  logic                    run_update;
   logic        [10:0]      longest_run;
   logic signed [23:0]      loop_proportional;
   logic signed [23:0]      loop_integrator;
--- a/rtl/prml_control.sv
+++ b/rtl/prml_control.sv
@@ -42,6 +42,7 @@
   input  logic         frame_lock,
   input  logic         timing_lock,
   input  logic         fd_settled,
+  input  logic         fd_window,
   input  logic         sync_hit,
   input  logic         sync_lost,
   input  logic         overflow,
@@ -82,6 +83,7 @@
   logic         status_frame_lock;
   logic         status_timing_lock;
   logic         status_fd_settled;
+  logic         status_track_expired;
 
   prml_ahb_regs #(
     .CONFIG_RESET (CONFIG_RESET)
@@ -139,6 +141,7 @@
     .core_in_reset  (core_seen_in_reset),
     .fd_settled     (status_fd_settled),
     .frame_lock     (status_frame_lock),
+    .track_expired  (status_track_expired),
     .command_send   (command_send),
     .command_word   (command_word_fabric),
     .command_busy   (command_busy),
@@ -159,6 +162,7 @@
   logic         snapshot_busy;
   logic         snapshot_send;
   logic         fd_settled_status;
+  logic         track_expired_status;
 
   prml_core_control #(
     .CONFIG_RESET (CONFIG_RESET)
@@ -195,13 +199,15 @@
     .frame_lock        (frame_lock),
     .timing_lock       (timing_lock),
     .fd_settled        (fd_settled),
+    .fd_window         (fd_window),
     .sync_hit          (sync_hit),
     .overflow          (overflow),
     .sts_frame_lock    (sts_frame_lock),
     .sts_timing_lock   (sts_timing_lock),
     .sts_sync_hit      (sts_sync_hit),
     .sts_overflow      (sts_overflow),
-    .fd_settled_status (fd_settled_status),
+    .fd_settled_status    (fd_settled_status),
+    .track_expired_status (track_expired_status),
     .snapshot_event    (snapshot_event),
     .snapshot_busy     (snapshot_busy),
     .snapshot_send     (snapshot_send)
@@ -253,12 +259,13 @@
 
   // CROSSINGS, CORE TO FABRIC
   prml_sync_bit #(
-    .WIDTH (6)
+    .WIDTH (7)
   ) u_status_sync (
     .clk      (clk_fabric),
-    .data_in  ({core_clearing, reload_request, rst, fd_settled_status, sts_timing_lock, sts_frame_lock}),
-    .data_out ({status_clearing, status_reload, status_core_in_reset, status_fd_settled, status_timing_lock,
-                status_frame_lock})
+    .data_in  ({track_expired_status, core_clearing, reload_request, rst, fd_settled_status, sts_timing_lock,
+                sts_frame_lock}),
+    .data_out ({status_track_expired, status_clearing, status_reload, status_core_in_reset, status_fd_settled,
+                status_timing_lock, status_frame_lock})
   );
 
   prml_sync_bus #(
--- a/rtl/prml_core_control.sv
+++ b/rtl/prml_core_control.sv
@@ -37,6 +37,7 @@
   input  logic         frame_lock,
   input  logic         timing_lock,
   input  logic         fd_settled,
+  input  logic         fd_window,         // a frequency detector window ended
   input  logic         sync_hit,
   input  logic         overflow,
   output logic         sts_frame_lock,
@@ -44,6 +45,7 @@
   output logic         sts_sync_hit,
   output logic         sts_overflow,
   output logic         fd_settled_status,
+  output logic         track_expired_status,
   // SNAPSHOT
   input  logic         snapshot_event,
   input  logic         snapshot_busy,
@@ -149,6 +151,38 @@
     end
   end
 
+  // TRACKING WITHOUT FRAME LOCK
+  // A phase acquisition that starts beyond the phase loop's lock-in can end
+  // in a false lock several percent off frequency, which no sync reaches.
+  // Tracking (mode 3) with the frame sync running and without frame lock is
+  // therefore limited to TRACK_WINDOWS frequency detector windows of 3,864
+  // strobes (two frames each); at the limit the flag tells the sequencer to
+  // return to frequency acquisition. The count clears at frame lock, outside
+  // tracking, while the frame sync is stopped (STREAM_EN 0, where no frame
+  // lock is due) and on a core reset.
+  localparam logic [3:0] TRACK_WINDOWS = 4'd8;
+
+  logic [3:0] track_windows;
+  logic       track_expired;
+
+  assign track_expired = track_windows == TRACK_WINDOWS;
+
+  always_ff @(posedge clk) begin
+    if (rst || mode != 2'd3 || !sync_enable || frame_lock) begin
+      track_windows <= '0;
+    end else if (fd_window && !track_expired) begin
+      track_windows <= track_windows + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      track_expired_status <= 1'b0;
+    end else begin
+      track_expired_status <= track_expired;
+    end
+  end
+
   // SNAPSHOT
   assign snapshot_send = (snapshot_event || snapshot_pending) && !snapshot_busy;
 
