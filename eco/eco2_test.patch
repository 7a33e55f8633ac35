Bench of release 1.2: REVISION read in the first cycle after hresetn (at power-up with the core in reset,
and after a fabric reset alone with the core running), in a core reset alone and after it, beside a
snapshot and configuration writes in flight (one of them waiting), in narrow reads after narrow writes, after
a word write and among the reset values of every reset check. 0x048 is the unmapped word that 0x044 was.
Applied after eco1_test.patch.

--- a/tb/prml_channel_tb.sv
+++ b/tb/prml_channel_tb.sv
@@ -32,8 +32,11 @@
   localparam logic [11:0] REG_SYNC_MISSES = 12'h038;
   localparam logic [11:0] REG_NCO_INTEGRATOR = 12'h03C;
   localparam logic [11:0] REG_GAIN_RUN = 12'h040;
+  localparam logic [11:0] REG_REVISION = 12'h044;
 
   localparam logic [31:0] ID_VALUE = 32'h5052_4D4C;
+  // Release 1.2 reads MAJOR 1 in bits 15:8 and MINOR 2 in bits 7:0; releases 1.0 and 1.1 read 0 there
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_LMS_EN = 32'h2;
@@ -1056,6 +1059,7 @@
 
   task automatic check_reset_registers(input string what);
     reg_expect(REG_ID, '1, ID_VALUE, what);
+    reg_expect(REG_REVISION, '1, REVISION_VALUE, what);
     reg_expect(REG_CTRL, '1, 32'h0, what);
     reg_expect(REG_IRQ_STATUS, '1, 32'h0, what);
     reg_expect(REG_IRQ_ENABLE, '1, 32'h0, what);
@@ -1221,6 +1225,56 @@
     reg_wait(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_RELOAD | STATUS_CFG_BUSY, 32'h0, 200, what);
   endtask
 
+  // REVISION
+  task automatic check_revision(input logic [31:0] value, input string what);
+    if (value != REVISION_VALUE) begin
+      fail($sformatf("%s: %08h, expected %08h (MAJOR %0d, MINOR %0d)", what, value, REVISION_VALUE,
+                     REVISION_VALUE[15:8], REVISION_VALUE[7:0]));
+    end
+  endtask
+
+  // REVISION reads beside a snapshot and a configuration write in flight, the channel running. The
+  // configuration write repeats the case's NCO_FREQ, so the core's settings do not change.
+  task automatic revision_beside_crossings(input string what);
+    reg_wait(REG_STATUS, STATUS_CFG_BUSY | STATUS_SNAP_BUSY, 32'h0, 64, {what, ": crossings idle"});
+    transfer_write[0] = 1'b1;
+    transfer_address[0] = REG_SNAPSHOT;
+    transfer_wdata[0] = 32'h1;
+    transfer_write[1] = 1'b0;
+    transfer_address[1] = REG_REVISION;
+    transfer_write[2] = 1'b0;
+    transfer_address[2] = REG_STATUS;
+    transfer_write[3] = 1'b1;
+    transfer_address[3] = REG_NCO_FREQ;
+    transfer_wdata[3] = case_nco_freq;
+    transfer_write[4] = 1'b0;
+    transfer_address[4] = REG_REVISION;
+    transfer_write[5] = 1'b0;
+    transfer_address[5] = REG_STATUS;
+    transfer_write[6] = 1'b1;
+    transfer_address[6] = REG_NCO_FREQ;
+    transfer_wdata[6] = case_nco_freq;
+    transfer_write[7] = 1'b0;
+    transfer_address[7] = REG_REVISION;
+    ahb_run(8, 1'b0);
+    check_revision(transfer_rdata[1], {what, ": REVISION behind a SNAPSHOT write"});
+    if (!(transfer_rdata[2] & STATUS_SNAP_BUSY)) begin
+      fail($sformatf("%s: STATUS %08h behind the REVISION read, the snapshot no longer in flight", what,
+                     transfer_rdata[2]));
+    end
+    check_revision(transfer_rdata[4], {what, ": REVISION behind a configuration write"});
+    if (!(transfer_rdata[5] & STATUS_CFG_BUSY)) begin
+      fail($sformatf("%s: STATUS %08h behind the REVISION read, the configuration crossing no longer in flight",
+                     what, transfer_rdata[5]));
+    end
+    if (transfer_waits[6] == 0) begin
+      fail($sformatf("%s: the second configuration write took no wait state", what));
+    end
+    check_revision(transfer_rdata[7], {what, ": REVISION behind a configuration write that waited"});
+    reg_wait(REG_STATUS, STATUS_CFG_BUSY | STATUS_SNAP_BUSY, 32'h0, 64, {what, ": crossings done"});
+    reg_expect(REG_NCO_FREQ, '1, case_nco_freq, what);
+  endtask
+
   // POWER-UP
   task automatic power_up();
     fabric_cycles(10);
@@ -1232,8 +1286,16 @@
     end
     stream_checks = 1'b1;
 
-    fabric_cycles(1);
-    hresetn = 1'b1;
+    // hresetn rises with the address phase of a REVISION read, the core still in reset
+    transfer_write[0] = 1'b0;
+    transfer_address[0] = REG_REVISION;
+    transfer_write[1] = 1'b0;
+    transfer_address[1] = REG_ID;
+    ahb_run(2, 1'b1);
+    check_revision(transfer_rdata[0], "REVISION read in the first cycle after hresetn");
+    if (transfer_rdata[1] != ID_VALUE) begin
+      fail($sformatf("ID reads %08h behind the first REVISION read, expected %08h", transfer_rdata[1], ID_VALUE));
+    end
     core_cycles(3);
     rst_core_n = 1'b1;
     arm_closing(0, 1'b1);
@@ -1527,6 +1589,7 @@
     wait_matched(2, "frames before the reset");
     read_snapshot(frames, misses, integrator, gain_run);
     check_measurements(integrator, gain_run, "snapshot before the reset");
+    revision_beside_crossings("before the core reset");
 
     // tready low at beat 30
     stop_beat = 30;
@@ -1544,6 +1607,7 @@
     core_reset_assert();
     start_adc();
     reg_wait(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET, 8, "CORE_IN_RESET after the assertion");
+    reg_expect(REG_REVISION, '1, REVISION_VALUE, "REVISION in a core reset alone");
 
     // writes in core reset complete at once, counters keep the last snapshot
     transfer_write[0] = 1'b1;
@@ -1571,10 +1635,13 @@
     transfer_wdata[0] = case_nco_freq;
     transfer_write[1] = 1'b0;
     transfer_address[1] = REG_NCO_FREQ;
-    ahb_run(2, 1'b0);
+    transfer_write[2] = 1'b0;
+    transfer_address[2] = REG_REVISION;
+    ahb_run(3, 1'b0);
     if (transfer_waits[0] != 0) begin
       fail($sformatf("write in the first cycle after the core reset waited %0d cycles", transfer_waits[0]));
     end
+    check_revision(transfer_rdata[2], "REVISION read after a core reset alone");
     if (transfer_rdata[1] != case_nco_freq) begin
       fail($sformatf("NCO_FREQ reads %08h after a write in the first cycle, expected %08h", transfer_rdata[1], case_nco_freq));
     end
@@ -1720,8 +1787,9 @@
     return longint'((rise - core_low) / core_period) + 1;
   endfunction
 
-  task automatic fabric_reset_alone(input bit frame_open, input string what);
+  task automatic fabric_reset_alone(input bit frame_open, input string what, input bit revision_first = 1'b0);
     int grace;
+    int first;
 
     @(negedge clk_fabric);
     hresetn = 1'b0;
@@ -1732,20 +1800,27 @@
     end
     fabric_cycles(8);
 
-    transfer_write[0] = 1'b1;
-    transfer_address[0] = REG_IRQ_ENABLE;
-    transfer_wdata[0] = IRQ_ALL;
-    transfer_write[1] = 1'b0;
-    transfer_address[1] = REG_IRQ_ENABLE;
-    transfer_write[2] = 1'b0;
-    transfer_address[2] = REG_IRQ_STATUS;
-    ahb_run(3, 1'b1);
+    // with revision_first the first transfer after the reset reads REVISION, the core running
+    first = revision_first ? 1 : 0;
+    transfer_write[0] = 1'b0;
+    transfer_address[0] = REG_REVISION;
+    transfer_write[first] = 1'b1;
+    transfer_address[first] = REG_IRQ_ENABLE;
+    transfer_wdata[first] = IRQ_ALL;
+    transfer_write[first + 1] = 1'b0;
+    transfer_address[first + 1] = REG_IRQ_ENABLE;
+    transfer_write[first + 2] = 1'b0;
+    transfer_address[first + 2] = REG_IRQ_STATUS;
+    ahb_run(first + 3, 1'b1);
     irq_forbidden = 1'b1;
-    if (transfer_rdata[1] != IRQ_ALL) begin
-      fail($sformatf("%s: IRQ_ENABLE reads %08h after a write in the first cycle", what, transfer_rdata[1]));
+    if (revision_first) begin
+      check_revision(transfer_rdata[0], {what, ": REVISION read in the first cycle after hresetn"});
     end
-    if (transfer_rdata[2] != 0) begin
-      fail($sformatf("%s: IRQ_STATUS reads %08h after the fabric reset", what, transfer_rdata[2]));
+    if (transfer_rdata[first + 1] != IRQ_ALL) begin
+      fail($sformatf("%s: IRQ_ENABLE reads %08h after a write in the first cycle", what, transfer_rdata[first + 1]));
+    end
+    if (transfer_rdata[first + 2] != 0) begin
+      fail($sformatf("%s: IRQ_STATUS reads %08h after the fabric reset", what, transfer_rdata[first + 2]));
     end
 
     if (frame_open) begin
@@ -1822,7 +1897,7 @@
       acquire("acquisition after the fabric reset");
       wait_matched(1, "frames after the fabric reset");
       wait_mark(30, "fabric reset after one CTRL write");
-      fabric_reset_alone(1'b1, "fabric reset after one CTRL write");
+      fabric_reset_alone(1'b1, "fabric reset after one CTRL write", 1'b1);
     end else begin
       fail("no frame lock within 30 frames of START after the fabric reset");
       fabric_reset_alone(1'b0, "fabric reset after one CTRL write");
@@ -1975,8 +2050,30 @@
     check_reset_registers("after power-up");
     reg_write(12'h02C, '1);
     reg_expect(12'h02C, '1, 32'h0, "unmapped address");
-    reg_write(12'h044, '1);
-    reg_expect(12'h044, '1, 32'h0, "unmapped address");
+    reg_write(REG_REVISION, '1);
+    reg_expect(REG_REVISION, '1, REVISION_VALUE, "REVISION after a write");
+
+    // narrow writes to REVISION change nothing, and narrow reads return the whole word
+    transfer_write[0] = 1'b1;
+    transfer_address[0] = REG_REVISION + 12'd1;
+    transfer_size[0] = 3'b000;
+    transfer_wdata[0] = 32'hFFFF_FFFF;
+    transfer_write[1] = 1'b0;
+    transfer_address[1] = REG_REVISION;
+    transfer_size[1] = 3'b001;
+    transfer_write[2] = 1'b1;
+    transfer_address[2] = REG_REVISION + 12'd2;
+    transfer_size[2] = 3'b001;
+    transfer_wdata[2] = 32'hFFFF_FFFF;
+    transfer_write[3] = 1'b0;
+    transfer_address[3] = REG_REVISION + 12'd1;
+    transfer_size[3] = 3'b000;
+    ahb_narrow = 1'b1;
+    ahb_run(4, 1'b0);
+    check_revision(transfer_rdata[1], "REVISION in a halfword read after a byte write");
+    check_revision(transfer_rdata[3], "REVISION in a byte read of lane 1 after a halfword write");
+    reg_write(12'h048, '1);
+    reg_expect(12'h048, '1, 32'h0, "unmapped address");
     reg_write(12'hFFC, '1);
     reg_expect(12'hFFC, '1, 32'h0, "unmapped address");
     reg_write(REG_ID, 32'h0);
