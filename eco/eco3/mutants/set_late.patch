# -----------------------------------------------------------------------------
# set_late.patch
# Deliberate test bug: the flag is set an edge after the fall
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -111,8 +111,17 @@
   logic sync_lost;
   logic synchronized_falls;
   logic status_read;
+  logic synchronized_last;
 
-  assign synchronized_falls = base_bus[BASE_SYNCHRONIZED] && !synchronized;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      synchronized_last <= 1'b0;
+    end else begin
+      synchronized_last <= base_bus[BASE_SYNCHRONIZED];
+    end
+  end
+
+  assign synchronized_falls = synchronized_last && !base_bus[BASE_SYNCHRONIZED];
   assign status_read        = read && address == STATUS;
 
   always_ff @(posedge clk or negedge rst_n) begin
