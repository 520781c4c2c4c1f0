# -----------------------------------------------------------------------------
# model.patch
# ECO 3: the model predicts STATUS bit 3, sync_lost
# -----------------------------------------------------------------------------
--- a/tb/timing_unit_model.sv
+++ b/tb/timing_unit_model.sv
@@ -242,6 +242,11 @@
     generator_entry_t history [HISTORY_SIZE];
     bit [31:0]   newest;
 
+    // Edges at which base-bus bit 96 falls, one edge after the model's flag.
+    // A loss by a cleared enable is entered by the control write instead,
+    // because the model takes that write late.
+    bit [31:0]   falls [$];
+
     function new();
       reset();
     endfunction
@@ -279,6 +284,7 @@
       time_1_lag      = 0;
       crank_low_until = 0;
       newest          = 0;
+      falls.delete();
       blank           = '{default: 0};
       blank.interval  = 1;
       for (int i = 0; i < HISTORY_SIZE; i++) history[i] = blank;
@@ -385,7 +391,9 @@
     function void step(bit [31:0] edge_number);
       generator_entry_t entry;
       bit tooth_now;
-      tooth_now = 0;
+      bit was_synchronized;
+      tooth_now        = 0;
+      was_synchronized = synchronized;
       while (tooth_due.size() > 0 && tooth_due[0] <= edge_number) begin
         void'(tooth_due.pop_front());
         tooth_now = 1;
@@ -418,6 +426,8 @@
         end
       end
 
+      if (enable && was_synchronized && !synchronized) falls.push_back(edge_number + 1);
+
       // Prescaled time
       if (edge_number >= 3) begin
         prescale_count++;
@@ -468,6 +478,7 @@
     bit [31:0]   last_accept;
     bit [31:0]   response_edge;
     bit [31:0]   offered_edge;
+    bit [31:0]   finish_edge;
     bit          responded;
     bit          finished;
     bit [31:0]   data [$];
@@ -1096,6 +1107,16 @@
     int                data_remaining;
     int unsigned       next_id;
 
+    // Response buffer timing. The bench gives the edge at which each word it
+    // takes was loaded into the output register. A command finishes 2 edges
+    // after the last word of the response before it was loaded, and no
+    // sooner than 3 edges after its header (2 after its last payload word).
+    bit [31:0]         word_loaded;
+    bit [31:0]         buffer_free;
+
+    // Edge of the last STATUS read, which cleared sync_lost
+    bit [31:0]         status_cleared;
+
     // Cells that need stepping; the others are idle or halted with nothing in flight
     bit                busy [CELL_COUNT];
 
@@ -1202,6 +1223,9 @@
       commands.delete();
       current        = null;
       data_remaining = 0;
+      word_loaded    = 0;
+      buffer_free    = 0;
+      status_cleared = 0;
       edge_now       = 0;
       stepped_edge   = 0;
       for (int i = 0; i < HISTORY_SIZE; i++) channel_history[i] = 0;
@@ -1707,6 +1731,7 @@
           data = record.words[1];
           case (header[7:0])
             CONTROL_GENERATOR: begin
+              if (!data[0]) enable_cleared(record.finish_edge);
               generator_control       = {16'b0, data[15:8], 6'b0, data[1:0]};
               generator.enable        = data[0];
               generator.cam_select    = data[1];
@@ -1730,6 +1755,27 @@
       endcase
     endfunction
 
+    // The enable register is written at the finishing edge, and the flag in
+    // the generator register falls 2 edges later if it was set. A tooth loss
+    // that the model found after the write never happened.
+    function void enable_cleared(bit [31:0] written);
+      while (generator.falls.size() > 0 && generator.falls[$] >= written + 2) void'(generator.falls.pop_back());
+      if (generator.at(written).synchronized) generator.falls.push_back(written + 2);
+    endfunction
+
+    // STATUS bit 3 returns whether bit 0 fell from the edge of the last STATUS
+    // read up to the edge before this one. The read clears the flag at its
+    // edge, but a fall at that edge sets it again.
+    function bit sync_lost_at(bit [31:0] read_edge);
+      bit lost;
+      lost = 0;
+      foreach (generator.falls[i])
+        if (generator.falls[i] >= status_cleared && generator.falls[i] < read_edge) lost = 1;
+      while (generator.falls.size() > 0 && generator.falls[0] < read_edge) void'(generator.falls.pop_front());
+      status_cleared = read_edge;
+      return lost;
+    endfunction
+
     // The first refill's arrival is bounded once the run bit is known written
     function void run_acknowledged(cell_model target, bit [31:0] edge_number);
       bit [31:0] first;
@@ -1869,7 +1915,15 @@
       generator_entry_t entry;
       bit [31:0] candidate;
       bit [31:0] first;
+      bit        lost;
       first = record.last_accept > ANGLE_LAG ? record.last_accept - ANGLE_LAG : 1;
+      if (address == CONTROL_STATUS) begin
+        lost = sync_lost_at(record.finish_edge);
+        if (value[3] != lost)
+          error($sformatf("STATUS sync_lost %0d, expected %0d for a read finishing at edge %0d", value[3], lost,
+                          record.finish_edge));
+        value[3] = 0;
+      end
       case (address)
         CONTROL_GENERATOR: if (value != generator_control)
           error($sformatf("GENERATOR_CONTROL reads 0x%08x, expected 0x%08x", value, generator_control));
@@ -1931,7 +1985,10 @@
         current.data.push_back(word);
         check_read(current, current.data_count - data_remaining, word);
         data_remaining--;
-        if (data_remaining == 0) current.finished = 1;
+        if (data_remaining == 0) begin
+          current.finished = 1;
+          buffer_free      = word_loaded;
+        end
         return;
       end
       if (word[31:28] == RESPONSE_EVENT) begin
@@ -1943,6 +2000,7 @@
         return;
       end
       record   = commands.pop_front();
+      record.finish_edge = maximum(record.last_accept + (record.words.size() > 1 ? 2 : 3), buffer_free + 2);
       expected = {record.response_kind[3:0], record.opcode[3:0], record.words[0][23:0]};
       if (word != expected)
         error($sformatf("response 0x%08x to command 0x%08x, expected 0x%08x", word, record.words[0],
@@ -1950,7 +2008,10 @@
       command_answered(record, edge_number);
       current        = record;
       data_remaining = record.data_count;
-      if (data_remaining == 0) record.finished = 1;
+      if (data_remaining == 0) begin
+        record.finished = 1;
+        buffer_free     = word_loaded;
+      end
     endfunction
 
     function bit commands_outstanding();
