# -----------------------------------------------------------------------------
# bench.patch
# ECO 1: main bench restarts without a queue write
# -----------------------------------------------------------------------------
--- a/tb/timing_unit_tb.sv
+++ b/tb/timing_unit_tb.sv
@@ -1238,8 +1238,10 @@
     drain();
     if (count_rises(16 * 2 + 2, first, edge_count) != 0) fail("cell pulsed after its run bit was cleared");
     if (index_read.data[0] != index_again.data[0]) fail("queue index moved while the run bit was clear");
-    load_queue(2, 2, 2, 0, list);
+
+    // Restarted without a queue write, it plays from its first entry
     void'(queue_run(2, 2, 1));
+    void'(queue_read(2, 2));
     cycles(300);
     void'(queue_run(2, 2, 0));
     drain();
