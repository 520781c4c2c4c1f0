# -----------------------------------------------------------------------------
# restart_value_inverted.patch
# Deliberate test bug: a run clear restarts
# -----------------------------------------------------------------------------
--- a/rtl/queue_table.sv
+++ b/rtl/queue_table.sv
@@ -69,7 +69,7 @@
       assign host_selected = host_partition == 2'(p) && host_cell == CELL_BITS'(c);
       assign requested     = request_valid && request_cell == CELL_BITS'(c);
       assign pending_kept  = (pending_bit && !advance[p][c]) || (requested && run_bit);
-      assign restart       = host_run_write && host_selected && host_run && !run_bit;
+      assign restart       = host_run_write && host_selected && !host_run && !run_bit;
 
       // Table fields
       always_ff @(posedge clk or negedge rst_n) begin
