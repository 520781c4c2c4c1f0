# -----------------------------------------------------------------------------
# host_interface.patch
# ECO 3: control read strobe and synchronized passed on
# -----------------------------------------------------------------------------
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -51,6 +51,7 @@
 
   // Angle generator
   input  logic [BASE_BITS-1:0]             base_bus,
+  input  logic                             synchronized,
   input  logic                             revolution,
   input  logic [5:0]                       tooth,
   input  logic [23:0]                      tooth_period,
@@ -104,6 +105,7 @@
   logic                  complete;
   logic [31:0]           control_read_data;
   logic                  control_write;
+  logic                  control_read;
   logic [PARTITIONS-1:0] event_dropped;
 
   assign opcode           = header[31:28];
@@ -253,10 +255,12 @@
     .clk              (clk),
     .rst_n            (rst_n),
     .write            (control_write),
+    .read             (control_read),
     .address          (header[7:0]),
     .write_data       (payload[0]),
     .read_data        (control_read_data),
     .base_bus         (base_bus),
+    .synchronized     (synchronized),
     .revolution       (revolution),
     .tooth            (tooth),
     .tooth_period     (tooth_period),
@@ -308,6 +312,7 @@
   logic [3:0]       response_kind;
 
   assign finishing     = state == STATE_WAIT && complete;
+  assign control_read  = finishing && opcode == CONTROL_READ;
   assign response_kind = refused ? RESPONSE_ERROR :
                          (opcode == DESCRIPTOR_READ || opcode == QUEUE_READ ||
                           opcode == PARTITION_READ || opcode == CONTROL_READ) ? RESPONSE_READ :
