Release 1.1: the frequency detector aims at the 9T as it reads at the right frequency (578), settles on
a band centred there (573 to 583) and hands over after three windows in the band, not two.

--- a/rtl/prml_freq_det.sv
+++ b/rtl/prml_freq_det.sv
@@ -205,6 +205,7 @@
     logic [10:0] candidate;
     logic        newer_settled;
     logic        older_settled;
+    logic        oldest_settled;
     logic        window_enable;
     logic        window_clock;
 
@@ -226,22 +227,24 @@
         end else if (run_window_end) begin
             window_longest <= '0;
             longest        <= candidate;
-            run_error      <= 12'sd576 - $signed({1'b0, candidate});
+            run_error      <= 12'sd578 - $signed({1'b0, candidate});
         end else begin
             window_longest <= candidate;
         end
     end
 
     // SETTLED HISTORY
-    // Both flags clear in every cycle outside frequency acquisition, so a
+    // The flags clear in every cycle outside frequency acquisition, so a
     // window judged before the core returns to mode 1 never counts.
     always_ff @(posedge clk) begin
         if (rst || mode != 2'd1) begin
-            newer_settled <= 1'b0;
-            older_settled <= 1'b0;
+            newer_settled  <= 1'b0;
+            older_settled  <= 1'b0;
+            oldest_settled <= 1'b0;
         end else if (run_window_end) begin
-            newer_settled <= (candidate >= 11'd572) && (candidate <= 11'd580);
-            older_settled <= newer_settled;
+            newer_settled  <= (candidate >= 11'd573) && (candidate <= 11'd583);
+            older_settled  <= newer_settled;
+            oldest_settled <= older_settled;
         end
     end
 
@@ -253,6 +256,6 @@
         end
     end
 
-    assign settled = newer_settled && older_settled;
+    assign settled = newer_settled && older_settled && oldest_settled;
 
 endmodule
