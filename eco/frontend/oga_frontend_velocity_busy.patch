--- a/oga_frontend_config.sv
+++ b/oga_frontend_config.sv
@@ -106,6 +106,7 @@
   logic direction_region;
   logic weight_region;
   logic commit_request;
+  logic locked;  // a commit is computed or waits to be applied
   logic refused;
 
   assign write_access = request_valid && request_write;
@@ -113,16 +114,17 @@
   assign direction_region = (request_word[9:7] == 3'b010);
   assign weight_region = (request_word[9:6] == 4'b0110);
   assign commit_request = (request_word == CONTROL) && request_wdata[1];
-  assign refused = write_access && commit_pending && (small_staged || direction_region || weight_region || commit_request);
+  assign locked = commit_pending || velocity_busy;
+  assign refused = write_access && locked && (small_staged || direction_region || weight_region || commit_request);
 
-  assign velocity_start = write_access && commit_request && !commit_pending;
+  assign velocity_start = write_access && commit_request && !locked;
   assign clear_request = write_access && (request_word == CONTROL) && request_wdata[0] && !refused;
 
-  assign direction_write = write_access && direction_region && !commit_pending;
+  assign direction_write = write_access && direction_region && !locked;
   assign direction_index = request_word[6:0];
   assign direction_data = {request_wdata[27:16], request_wdata[11:0]};
 
-  assign weight_write = write_access && weight_region && !commit_pending;
+  assign weight_write = write_access && weight_region && !locked;
   assign weight_index = request_word[5:1];
   assign weight_section = request_word[0] ? 2'b10 : 2'b01;
   assign weight_data = request_wdata[19:0];
@@ -161,7 +163,7 @@
       staged_range_a <= 32'd0;
       staged_range_b <= 24'd0;
       staged_snr <= 24'd0;
-    end else if (write_access && small_staged && !commit_pending) begin
+    end else if (write_access && small_staged && !locked) begin
       case (request_word)
         DOPPLER_THRESHOLD: staged_threshold <= request_wdata[15:0];
         EGO_SPEED:         staged_speed <= request_wdata[15:0];
@@ -239,7 +241,7 @@
   end
 
   // RESPONSE
-  // A write is answered on the cycle after its request, except a commit, which waits for the velocity.
+  // Every access is answered on the cycle after its request. A commit's velocity follows in STATUS.
   logic response_clock;
 
   always_ff @(posedge clk) begin
@@ -247,7 +249,7 @@
       config_done <= 1'b0;
       config_error <= 1'b0;
     end else begin
-      config_done <= (request_valid && !velocity_start) || velocity_done;
+      config_done <= request_valid;
       if (request_valid) begin
         config_error <= refused;
       end
