# -----------------------------------------------------------------------------
# address_zero.patch
# Deliberate test bug: restart clears the address
# -----------------------------------------------------------------------------
--- a/rtl/queue_table.sv
+++ b/rtl/queue_table.sv
@@ -94,7 +94,7 @@
           address_field      <= 8'd0;
           wrapped_bit        <= 1'b0;
         end else if (restart) begin
-          address_field      <= base_field;
+          address_field      <= 8'd0;
           wrapped_bit        <= 1'b0;
         end else if (host_queue_write && host_selected) begin
           address_field      <= host_base;
