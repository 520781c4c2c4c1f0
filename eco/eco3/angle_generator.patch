# -----------------------------------------------------------------------------
# angle_generator.patch
# ECO 3: synchronized register as an output
# -----------------------------------------------------------------------------
--- a/rtl/angle_generator.sv
+++ b/rtl/angle_generator.sv
@@ -23,6 +23,7 @@
   output logic [BASE_BITS-1:0] base_bus,
 
   // Status
+  output logic                 synchronized,
   output logic                 revolution,
   output logic [5:0]           tooth,
   output logic [23:0]          tooth_period
@@ -193,7 +194,6 @@
   // Synchronization
   // ---------------------------------------------------------------------------
 
-  logic synchronized;
   logic stalled;
   logic cam_flag;
   logic cam_seen;
