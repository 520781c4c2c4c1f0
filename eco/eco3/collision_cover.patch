# -----------------------------------------------------------------------------
# collision_cover.patch
# ECO 3: cover points of the STATUS read rows
# -----------------------------------------------------------------------------
--- a/tests/collision_cover.sv
+++ b/tests/collision_cover.sv
@@ -30,6 +30,12 @@
     REQUEST_AT_RESTART,
     REQUEST_NEAR,
     RUN_SET_ADVANCE,
+    FALL_AT_READ,
+    READ_AFTER_FALL,
+    READ_UNSYNCHRONIZED,
+    TWO_LOSSES,
+    FIRST_AFTER_RESET,
+    READ_REGAINED,
     POINTS
   } point_t;
 
@@ -84,6 +90,11 @@
       DISCARD_AT_RESTART, DISCARD_NEAR:         return "12";
       READ_AT_RESTART, READ_BEFORE, READ_AFTER: return "13";
       REQUEST_AT_RESTART, REQUEST_NEAR:         return "14";
+      FALL_AT_READ:                             return "15";
+      READ_AFTER_FALL:                          return "16";
+      READ_UNSYNCHRONIZED:                      return "17";
+      TWO_LOSSES:                               return "18";
+      FIRST_AFTER_RESET:                        return "19";
       default:                                  return "-";
     endcase
   endfunction
@@ -113,7 +124,13 @@
       READ_AFTER:         return $sformatf("QUEUE_READ header %0d edge after", READ_AFTER_NEAREST);
       REQUEST_AT_RESTART: return "cell request at the restart edge";
       REQUEST_NEAR:       return $sformatf("cell request %0d edges before", REQUEST_NEAREST);
-      default:            return "run set on a running queue at advance";
+      RUN_SET_ADVANCE:     return "run set on a running queue at advance";
+      FALL_AT_READ:        return "STATUS read at the fall of bit 0";
+      READ_AFTER_FALL:     return "STATUS read the edge after the fall";
+      READ_UNSYNCHRONIZED: return "STATUS read with bit 0 clear";
+      TWO_LOSSES:          return "two falls between STATUS reads";
+      FIRST_AFTER_RESET:   return "STATUS read first after reset";
+      default:             return "STATUS read of a loss regained";
     endcase
   endfunction
 
@@ -358,6 +375,72 @@
 endmodule
 
 // =============================================================================
+// STATUS reads and losses of synchronization
+// =============================================================================
+
+// Bit 0 of STATUS is base-bus bit 96, and a fall of it at an edge is seen
+// only after that edge, so each read is judged one edge late. The flag
+// follows its rule from the table rows: set at a fall, cleared at a STATUS
+// read, with the set winning at the read edge.
+module status_read_cover
+  import timing_unit_pkg::*;
+  import collision_cover_pkg::*;
+(
+  input logic                 clk,
+  input logic                 rst_n,
+  input logic                 command_accepted,
+  input logic [2:0]           state,
+  input logic                 finishing,
+  input logic [31:0]          header,
+  input logic [BASE_BITS-1:0] base_bus
+);
+
+  initial attached++;
+
+  logic synchronized_before;
+  logic fall_before;
+  logic read_last;
+  logic read_synchronized;
+  logic read_first;
+  int   commands;
+  int   falls;
+
+  logic fall;
+  assign fall = synchronized_before && !base_bus[BASE_SYNCHRONIZED];
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      synchronized_before <= 1'b0;
+      fall_before         <= 1'b0;
+      read_last           <= 1'b0;
+      read_synchronized   <= 1'b0;
+      read_first          <= 1'b0;
+      commands            <= 0;
+      falls               <= 0;
+    end else begin
+      if (read_last) begin
+        if (fall) hits[FALL_AT_READ]++;
+        if (fall_before) hits[READ_AFTER_FALL]++;
+        if (!read_synchronized) hits[READ_UNSYNCHRONIZED]++;
+        if (falls >= 2) hits[TWO_LOSSES]++;
+        if (read_first) hits[FIRST_AFTER_RESET]++;
+        if (falls >= 1 && read_synchronized) hits[READ_REGAINED]++;
+        falls <= fall;
+      end else if (fall) begin
+        falls <= falls + 1;
+      end
+      synchronized_before <= base_bus[BASE_SYNCHRONIZED];
+      fall_before         <= fall;
+      read_last           <= finishing && header[31:28] == 4'h9 && header[7:0] == 8'h03;
+      read_synchronized   <= base_bus[BASE_SYNCHRONIZED];
+      read_first          <= commands == 1;
+      if (command_accepted && state == 3'd0) commands <= commands + 1;
+    end
+  end
+
+endmodule
+
+// =============================================================================
 // Reporter
 // =============================================================================
 
@@ -389,6 +472,8 @@
       "restart":      required = '{RESTARTED, ADVANCE_NEAR, DISCARD_NEAR, REQUEST_NEAR};
       "restart_wrap": required = '{RESTARTED_WRAPPED};
       "run_set":      required = '{READ_BEFORE, READ_AFTER, RUN_SET_ADVANCE};
+      "sync_lost":       required = '{READ_UNSYNCHRONIZED, TWO_LOSSES, FIRST_AFTER_RESET, READ_REGAINED};
+      "sync_lost_edges": required = '{FALL_AT_READ, READ_AFTER_FALL};
       default:       required = '{};
     endcase
   end
@@ -481,6 +566,16 @@
   .command_word     (host_cmd_data)
 );
 
+bind host_interface status_read_cover u_status_read_cover (
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .command_accepted (command_accepted),
+  .state            (state),
+  .finishing        (finishing),
+  .header           (header),
+  .base_bus         (base_bus)
+);
+
 bind timing_unit collision_cover_report u_collision_cover_report (
   .clk   (clk),
   .rst_n (rst_n)
