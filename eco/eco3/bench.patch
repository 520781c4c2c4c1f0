# -----------------------------------------------------------------------------
# bench.patch
# ECO 3: main bench tells the model when response words load
# -----------------------------------------------------------------------------
--- a/tb/timing_unit_tb.sv
+++ b/tb/timing_unit_tb.sv
@@ -153,6 +153,7 @@
   bit        command_taken;
   bit        valid_before;
   bit        ready_before;
+  bit [31:0] word_loaded;
 
   always @(negedge clk) begin
     monitor_edge  = edge_count;
@@ -190,7 +191,13 @@
 
     // Transfers at edge n
     if (command_taken) word_accepted(n);
-    if (seen_rsp_valid && drive_ready) model.response_word(seen_rsp_data, n);
+    if (seen_rsp_valid && drive_ready) begin
+      model.word_loaded = word_loaded;
+      model.response_word(seen_rsp_data, n);
+    end
+
+    // Edge at which the word now offered entered the output register
+    if (host_rsp_valid === 1'b1 && (!seen_rsp_valid || drive_ready)) word_loaded = n;
 
     // Unknown outputs after reset
     if ($isunknown(host_cmd_ready) || $isunknown(host_rsp_valid) || $isunknown(channel_out))
