# -----------------------------------------------------------------------------
# set_from_enable.patch
# Deliberate test bug: the fall is taken from the enable bit
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -112,7 +112,7 @@
   logic synchronized_falls;
   logic status_read;
 
-  assign synchronized_falls = base_bus[BASE_SYNCHRONIZED] && !synchronized;
+  assign synchronized_falls = base_bus[BASE_SYNCHRONIZED] && !generator_enable;
   assign status_read        = read && address == STATUS;
 
   always_ff @(posedge clk or negedge rst_n) begin
