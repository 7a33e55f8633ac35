Release 1.4: the channel bench expects REVISION 32'h0000_0104. Applied after eco3_test.patch.

--- a/tb/prml_channel_tb.sv
+++ b/tb/prml_channel_tb.sv
@@ -35,8 +35,8 @@
   localparam logic [11:0] REG_REVISION = 12'h044;
 
   localparam logic [31:0] ID_VALUE = 32'h5052_4D4C;
-  // Release 1.3 reads MAJOR 1 in bits 15:8 and MINOR 3 in bits 7:0; releases 1.0 and 1.1 read 0 there
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  // Release 1.4 reads MAJOR 1 in bits 15:8 and MINOR 4 in bits 7:0; releases 1.0 and 1.1 read 0 there
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_LMS_EN = 32'h2;
