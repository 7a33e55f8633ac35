Release 1.3 (interface specification, Revision; plan, Equalizer and slicer): every 32nd strobe with LMS enabled
moves each equalizer tap one accumulator step toward its reset value in place of its update; no request toggle
of the configuration, command or snapshot request crossing flips at a fabric edge where hresetn is low
(interface specification, Fabric reset alone), and each requester's next toggle is a kept net, so that its
clear resolves an unknown toggle in four-state simulation of the netlist; REVISION reads 32'h0000_0103.
Applied after eco2_rtl.patch.

--- a/rtl/prml_acq_seq.sv
+++ b/rtl/prml_acq_seq.sv
@@ -56,7 +56,9 @@
 
   assign command_pending = (command_word != command_last) || command_stale;
   assign delivered = !command_pending && !command_busy;
-  assign command_send = command_pending && !command_busy && !core_in_reset;
+  // Launch only while hresetn is high. The requester keeps its toggle through
+  // a fabric reset, and the terms above hold their old values at its first edge.
+  assign command_send = hresetn && command_pending && !command_busy && !core_in_reset;
 
   // A core reset leaves the core idle, so the command is due again once the
   // reload is over, whatever was sent before.
--- a/rtl/prml_ahb_regs.sv
+++ b/rtl/prml_ahb_regs.sv
@@ -50,8 +50,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5052_4D4C;
-  // Release 1.2: major 1, minor 2. Releases 1.0 and 1.1 read 0 at this address.
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  // Release 1.3: major 1, minor 3. Releases 1.0 and 1.1 read 0 at this address.
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
   localparam logic [15:0] PHASE_TIME_RESET = 16'd14;
 
   localparam logic [9:0] ADDRESS_ID             = 10'd0;
@@ -160,7 +160,11 @@
   // write granted at the reload's own launch would miss it, so it waits.
   assign config_direct = core_in_reset || (reload_request && !reload_in_flight && !reload_launch);
   assign write_launch = commit && data_config && write_send;
-  assign config_launch = reload_launch || write_launch;
+
+  // Launch only while hresetn is high. At the first edge of a fabric reset
+  // the launch terms still hold their old values, and the requesters keep
+  // their toggles and held words through that reset.
+  assign config_launch = hresetn && (reload_launch || write_launch);
   assign grant = config_direct || (!config_busy && !config_launch);
 
   always_comb begin
@@ -239,7 +243,8 @@
   assign irq_status_next = (irq_status & ~irq_clear) | events;
 
   // SNAPSHOT
-  assign snapshot_request = commit && (data_address == ADDRESS_SNAPSHOT) && !snap_busy && !core_seen_in_reset;
+  assign snapshot_request = hresetn && commit && (data_address == ADDRESS_SNAPSHOT) && !snap_busy &&
+                            !core_seen_in_reset;
 
   always_comb begin
     snap_busy_next = snap_busy;
--- a/rtl/prml_eq.sv
+++ b/rtl/prml_eq.sv
@@ -24,6 +24,7 @@
 );
 
     localparam int CENTRE = (EQ_TAPS - 1) / 2;
+    localparam int LEAK_INTERVAL = 32;          // LMS strobes per leak step
     localparam int GROUP_SIZE = 4;
     localparam int GROUPS = (EQ_TAPS + GROUP_SIZE - 1) / GROUP_SIZE;
 
@@ -210,6 +211,24 @@
         assign group_negative[g] = queue_negative[read_pointer];
     end
 
+    // LEAK
+    // Every LEAK_INTERVAL-th strobe with LMS enabled moves each tap one step
+    // toward its reset value in place of its update. The sign-error update
+    // alone lets the taps grow without bound above about a quarter of the bit
+    // rate, where the d=1 data carry little energy.
+    logic [$clog2(LEAK_INTERVAL)-1:0] leak_count;
+    logic                             leak;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            leak_count <= '0;
+        end else if (valid_in && lms_enable) begin
+            leak_count <= leak_count + 1'b1;
+        end
+    end
+
+    assign leak = valid_in && lms_enable && (leak_count == $clog2(LEAK_INTERVAL)'(LEAK_INTERVAL - 1));
+
     // TAPS
     localparam int SUM_WIDTH = 22;
 
@@ -279,6 +298,7 @@
                 .gradient_negative (step_negative[i]),
                 .update            (group_update[i/GROUP_SIZE]),
                 .restore           (restore),
+                .leak              (leak),
                 .error_negative    (group_negative[i/GROUP_SIZE]),
                 .product_sum       (product_sum[i]),
                 .product_carry     (product_carry[i]),
--- a/rtl/prml_eq_tap.sv
+++ b/rtl/prml_eq_tap.sv
@@ -10,6 +10,7 @@
     input  logic               gradient_negative,
     input  logic               update,
     input  logic               restore,         // load the reset value
+    input  logic               leak,            // one step toward the reset value instead of the update
     input  logic               error_negative,
     output logic        [21:0] product_sum,     // product in carry-save form, modulo 2^22
     output logic        [21:0] product_carry,
@@ -42,7 +43,18 @@
     assign next_add      = saturate16(sum_add);
     assign next_subtract = saturate16(sum_subtract);
 
-    assign accumulator_enable = update || restore || rst;
+    // LEAK
+    // A leak strobe moves the accumulator one LSB toward its reset value and
+    // drops that strobe's update. It never saturates.
+    logic               below_reset;
+    logic               at_reset;
+    logic signed [15:0] next_leak;
+
+    assign below_reset = accumulator < RESET_VALUE;
+    assign at_reset    = accumulator == RESET_VALUE;
+    assign next_leak   = below_reset ? accumulator + 16'sd1 : at_reset ? accumulator : accumulator - 16'sd1;
+
+    assign accumulator_enable = update || (leak && !at_reset) || restore || rst;
 
     prml_clock_gate accumulator_gate (
         .clk        (clk),
@@ -54,6 +66,8 @@
     always_ff @(posedge accumulator_clock) begin
         if (rst || restore) begin
             accumulator <= RESET_VALUE;
+        end else if (leak) begin
+            accumulator <= next_leak;
         end else begin
             accumulator <= add_step ? next_add : next_subtract;
         end
--- a/rtl/prml_sync_bus.sv
+++ b/rtl/prml_sync_bus.sv
@@ -24,13 +24,23 @@
   // SOURCE
   // The user sends only while the crossing is idle, so the held word is
   // stable from the request until the acknowledge returns.
+  // The next toggle is kept as a net of its own, so that the clear stays a
+  // controlling input of the toggle's D logic. Synthesis otherwise folds
+  // the clear and the send into one cone that reads the toggle twice, and a
+  // four-state simulation then keeps the toggle unknown through power-up.
+  (* keep *) logic request_next;
+
+  assign request_next = request ^ source_send;
+
   always_ff @(posedge source_clk) begin
     if (source_clear) begin
       request <= 1'b0;
       held_word <= '0;
-    end else if (source_send) begin
-      request <= !request;
-      held_word <= source_word;
+    end else begin
+      request <= request_next;
+      if (source_send) begin
+        held_word <= source_word;
+      end
     end
   end
 
--- a/rtl/prml_sync_pulse.sv
+++ b/rtl/prml_sync_pulse.sv
@@ -15,11 +15,17 @@
   logic destination_seen;
 
   // SOURCE TOGGLE
+  // The next toggle is a kept net, as in prml_sync_bus, so that the clear
+  // resolves an unknown toggle in four-state simulation of the netlist.
+  (* keep *) logic source_toggle_next;
+
+  assign source_toggle_next = source_toggle ^ source_event;
+
   always_ff @(posedge source_clk) begin
     if (source_clear) begin
       source_toggle <= 1'b0;
-    end else if (source_event) begin
-      source_toggle <= !source_toggle;
+    end else begin
+      source_toggle <= source_toggle_next;
     end
   end
 
