# -----------------------------------------------------------------------------
# clear_any_address.patch
# Deliberate test bug: a read of any register clears the flag
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -113,7 +113,7 @@
   logic status_read;
 
   assign synchronized_falls = base_bus[BASE_SYNCHRONIZED] && !synchronized;
-  assign status_read        = read && address == STATUS;
+  assign status_read        = read;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
