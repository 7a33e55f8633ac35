Release 1.2: a read-only REVISION register at 0x044 (word 17), which releases 1.0 and 1.1 leave unmapped,
reading MAJOR 1 in bits 15:8 and MINOR 2 in bits 7:0 (interface specification, Registers). Applied after
eco1_rtl.patch.

--- a/rtl/prml_ahb_regs.sv
+++ b/rtl/prml_ahb_regs.sv
@@ -50,6 +50,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5052_4D4C;
+  // Release 1.2: major 1, minor 2. Releases 1.0 and 1.1 read 0 at this address.
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
   localparam logic [15:0] PHASE_TIME_RESET = 16'd14;
 
   localparam logic [9:0] ADDRESS_ID             = 10'd0;
@@ -68,6 +70,7 @@
   localparam logic [9:0] ADDRESS_SYNC_MISSES    = 10'd14;
   localparam logic [9:0] ADDRESS_INTEGRATOR     = 10'd15;
   localparam logic [9:0] ADDRESS_GAIN_RUN       = 10'd16;
+  localparam logic [9:0] ADDRESS_REVISION       = 10'd17;
 
   // TRANSFER STATE
   logic        accept;
@@ -275,6 +278,7 @@
       ADDRESS_SYNC_MISSES:    read_value = snapshot_next[63:32];
       ADDRESS_INTEGRATOR:     read_value = {8'h0, snapshot_next[87:64]};
       ADDRESS_GAIN_RUN:       read_value = {5'h0, snapshot_next[110:100], 4'h0, snapshot_next[99:88]};
+      ADDRESS_REVISION:       read_value = REVISION_VALUE;
       default:                read_value = 32'h0;
     endcase
   end
