deliberate test bug: readout_last left unqualified, as in the frozen top
--- a/build/eco/rtl/oga_top.sv
+++ b/build/eco/rtl/oga_top.sv
@@ -518,7 +518,7 @@
   );
 
   assign readout_valid = merge_valid & readout_stage;
-  assign readout_last  = merge_last & readout_stage;
+  assign readout_last  = merge_last;
 
   // SCAN
   // The flow stitches the top's clk_core flops onto the heads of chains 0 to 14, and its pclk flops into chain 15.
