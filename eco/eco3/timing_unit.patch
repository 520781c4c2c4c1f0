# -----------------------------------------------------------------------------
# timing_unit.patch
# ECO 3: generator synchronized to the host interface
# -----------------------------------------------------------------------------
--- a/rtl/timing_unit.sv
+++ b/rtl/timing_unit.sv
@@ -53,6 +53,7 @@
   logic [7:0]           filter_length;
   logic [15:0]          prescale;
   logic [12:0]          angle_offset;
+  logic                 generator_synchronized;
   logic                 revolution;
   logic [5:0]           tooth;
   logic [23:0]          tooth_period;
@@ -68,6 +69,7 @@
     .prescale      (prescale),
     .angle_offset  (angle_offset),
     .base_bus      (base_bus),
+    .synchronized  (generator_synchronized),
     .revolution    (revolution),
     .tooth         (tooth),
     .tooth_period  (tooth_period)
@@ -164,6 +166,7 @@
     .config_payload        (config_payload),
     .config_done           (config_done),
     .base_bus              (base_bus),
+    .synchronized          (generator_synchronized),
     .revolution            (revolution),
     .tooth                 (tooth),
     .tooth_period          (tooth_period),
