# -----------------------------------------------------------------------------
# wrapped_set.patch
# Deliberate test bug: restart sets the wrapped bit
# -----------------------------------------------------------------------------
--- a/rtl/queue_table.sv
+++ b/rtl/queue_table.sv
@@ -95,7 +95,7 @@
           wrapped_bit        <= 1'b0;
         end else if (restart) begin
           address_field      <= base_field;
-          wrapped_bit        <= 1'b0;
+          wrapped_bit        <= 1'b1;
         end else if (host_queue_write && host_selected) begin
           address_field      <= host_base;
           wrapped_bit        <= 1'b0;
