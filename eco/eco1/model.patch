# -----------------------------------------------------------------------------
# model.patch
# ECO 1: the model restarts queues at entry 0
# -----------------------------------------------------------------------------
--- a/tb/timing_unit_model.sv
+++ b/tb/timing_unit_model.sv
@@ -995,7 +995,6 @@
 
     function void set_run(bit [31:0] edge_number);
       run = 1;
-      if (unit.queue_index_uncertain[queue_index]) mark_unchecked("queue_index index unknown after a flush");
       request_refill(edge_number, OPEN, RUN_REFILL_MIN);
       update_busy();
     endfunction
@@ -1654,7 +1653,12 @@
         end
         OP_QUEUE_RUN: begin
           queue_index = header[22:21] * COMPARE_CELLS + header[20:16];
+          // A restart returns the index to the first entry and clears the
+          // wrapped bit, whatever refills the last run clear discarded.
           if (header[0] && !queue_run[queue_index]) begin
+            queue_refills[queue_index]         = 0;
+            queue_index_uncertain[queue_index] = 0;
+            cells[queue_index].refill_log.delete();
             run_command[queue_index] = record.id;
             cells[queue_index].set_run(edge_number);
           end
