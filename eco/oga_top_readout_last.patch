--- a/oga_top.sv
+++ b/oga_top.sv
@@ -118,6 +118,7 @@
   logic merge_in_reset;
   logic merge_busy;
   logic merge_valid;
+  logic merge_last;
   logic readout_stage;
 
   // PLL AND CORE CLOCK
@@ -502,7 +503,7 @@
     .readout_ready     (readout_ready & readout_stage),
     .readout_valid     (merge_valid),
     .readout_data      (readout_data),
-    .readout_last      (readout_last),
+    .readout_last      (merge_last),
     .busy              (merge_busy)
   );
 
@@ -517,6 +518,7 @@
   );
 
   assign readout_valid = merge_valid & readout_stage;
+  assign readout_last  = merge_last & readout_stage;
 
   // SCAN
   // The flow stitches the top's clk_core flops onto the heads of chains 0 to 14, and its pclk flops into chain 15.
