# -----------------------------------------------------------------------------
# queue_table.patch
# ECO 1: a restarted queue begins at its first entry
# -----------------------------------------------------------------------------
--- a/rtl/queue_table.sv
+++ b/rtl/queue_table.sv
@@ -55,6 +55,7 @@
 
     for (genvar c = 0; c < COMPARE_CELLS; c++) begin : g_cell
       logic       host_selected;
+      logic       restart;
       logic       requested;
       logic       pending_kept;
       logic       run_bit;
@@ -68,20 +69,34 @@
       assign host_selected = host_partition == 2'(p) && host_cell == CELL_BITS'(c);
       assign requested     = request_valid && request_cell == CELL_BITS'(c);
       assign pending_kept  = (pending_bit && !advance[p][c]) || (requested && run_bit);
+      assign restart       = host_run_write && host_selected && host_run && !run_bit;
 
       // Table fields
-      // A host write wins over the advance of a refill issued at its edge.
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           bank_field         <= 2'd0;
           base_field         <= 8'd0;
           last_address_field <= 8'd0;
-          address_field      <= 8'd0;
-          wrapped_bit        <= 1'b0;
         end else if (host_queue_write && host_selected) begin
           bank_field         <= host_bank;
           base_field         <= host_base;
           last_address_field <= host_last_address;
+        end
+      end
+
+      // Read index and wrapped bit
+      // A host write wins over the advance of a refill issued at its edge. A
+      // restart of a stopped queue returns the index to the first entry. It
+      // never meets an advance, which needs the run bit set, nor a queue
+      // write, since the host interface issues one command at a time.
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          address_field      <= 8'd0;
+          wrapped_bit        <= 1'b0;
+        end else if (restart) begin
+          address_field      <= base_field;
+          wrapped_bit        <= 1'b0;
+        end else if (host_queue_write && host_selected) begin
           address_field      <= host_base;
           wrapped_bit        <= 1'b0;
         end else if (advance[p][c]) begin
@@ -113,6 +128,10 @@
       assign last_address[p][c] = last_address_field;
       assign address[p][c]      = address_field;
 
+      // A restart meets neither an advance nor a queue write
+      assert property (@(posedge clk) disable iff (!rst_n)
+        !(restart && (advance[p][c] || host_queue_write)));
+
       // One request outstanding a cell
       assert property (@(posedge clk) disable iff (!rst_n)
         !(requested && run_bit) || !pending_bit);
