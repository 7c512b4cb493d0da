deliberate test bug: the commit's write is answered only once the velocity is computed, as in the frozen front end
--- a/build/eco_frontend/rtl/oga_frontend_config.sv
+++ b/build/eco_frontend/rtl/oga_frontend_config.sv
@@ -249,7 +249,7 @@
       config_done <= 1'b0;
       config_error <= 1'b0;
     end else begin
-      config_done <= request_valid;
+      config_done <= (request_valid && !velocity_start) || velocity_done;
       if (request_valid) begin
         config_error <= refused;
       end
