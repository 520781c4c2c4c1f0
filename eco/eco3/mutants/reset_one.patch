# -----------------------------------------------------------------------------
# reset_one.patch
# Deliberate test bug: reset sets the flag
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -117,7 +117,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sync_lost <= 1'b0;
+      sync_lost <= 1'b1;
     end else if (synchronized_falls) begin
       sync_lost <= 1'b1;
     end else if (status_read) begin
