# -----------------------------------------------------------------------------
# set_never.patch
# Deliberate test bug: a fall never sets the flag
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -112,7 +112,7 @@
   logic synchronized_falls;
   logic status_read;
 
-  assign synchronized_falls = base_bus[BASE_SYNCHRONIZED] && !synchronized;
+  assign synchronized_falls = 1'b0;
   assign status_read        = read && address == STATUS;
 
   always_ff @(posedge clk or negedge rst_n) begin
