# -----------------------------------------------------------------------------
# control_registers.patch
# ECO 3: sticky synchronization loss in STATUS bit 3
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -10,12 +10,14 @@
 
   // Host access
   input  logic                  write,
+  input  logic                  read,
   input  logic [7:0]            address,
   input  logic [31:0]           write_data,
   output logic [31:0]           read_data,
 
   // Angle generator
   input  logic [BASE_BITS-1:0]  base_bus,
+  input  logic                  synchronized,
   input  logic                  revolution,
   input  logic [5:0]            tooth,
   input  logic [23:0]           tooth_period,
@@ -101,13 +103,35 @@
     end
   end
 
+  // Synchronization loss
+  // Base-bus bit 96 copies the generator's synchronized register a cycle
+  // later, so it is 1 while that register is 0 only in the cycle before
+  // STATUS bit 0 falls. A fall at the edge of a STATUS read wins over the
+  // read's clear, so the next read still reports it.
+  logic sync_lost;
+  logic synchronized_falls;
+  logic status_read;
+
+  assign synchronized_falls = base_bus[BASE_SYNCHRONIZED] && !synchronized;
+  assign status_read        = read && address == STATUS;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_lost <= 1'b0;
+    end else if (synchronized_falls) begin
+      sync_lost <= 1'b1;
+    end else if (status_read) begin
+      sync_lost <= 1'b0;
+    end
+  end
+
   // Read
   always_comb begin
     case (address)
       GENERATOR_CONTROL: read_data = {16'd0, filter_length, 6'd0, cam_select, generator_enable};
       PRESCALE:          read_data = {16'd0, prescale};
       ANGLE_OFFSET:      read_data = {19'd0, angle_offset};
-      STATUS:            read_data = {18'd0, tooth, 5'd0, revolution,
+      STATUS:            read_data = {18'd0, tooth, 4'd0, sync_lost, revolution,
                                       base_bus[BASE_STALLED], base_bus[BASE_SYNCHRONIZED]};
       TOOTH_PERIOD:      read_data = {8'd0, tooth_period};
       ANGLE:             read_data = {3'd0, base_bus[BASE_ANGLE_1 +: 13], 3'd0, base_bus[BASE_ANGLE_0 +: 13]};
