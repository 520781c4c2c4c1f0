# -----------------------------------------------------------------------------
# set_loses.patch
# Deliberate test bug: a read clear wins over a fall
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -118,10 +118,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sync_lost <= 1'b0;
-    end else if (synchronized_falls) begin
-      sync_lost <= 1'b1;
     end else if (status_read) begin
       sync_lost <= 1'b0;
+    end else if (synchronized_falls) begin
+      sync_lost <= 1'b1;
     end
   end
 
