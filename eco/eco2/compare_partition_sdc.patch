# -----------------------------------------------------------------------------
# compare_partition_sdc.patch
# ECO 2: minimum delay of the registered bus inputs
# -----------------------------------------------------------------------------
--- a/constraints/compare_partition.sdc
+++ b/constraints/compare_partition.sdc
@@ -63,16 +63,22 @@
 source /opt/signoff/sdc.tcl
 set outside [at_mean_arrival core_clk]
 
+# Every registered bus input of P1 to P3 is launched in the copy to the west
+# and crosses a partition width, which at the fast corner with OCV holds it
+# at least this long. P0 gets the same from delay cells at the top.
+set bus_hold_delay 0.25
+
 # Base bus
-set_input_delay  {*}$outside -max [share 40] [get_ports base_in*]
-set_input_delay  {*}$outside -min 0.0        [get_ports base_in*]
+set_input_delay  {*}$outside -max [share 40]      [get_ports base_in*]
+set_input_delay  {*}$outside -min $bus_hold_delay [get_ports base_in*]
 set_output_delay {*}$outside -max [share 60] [get_ports base_out*]
 set_output_delay {*}$outside -min 0.0        [get_ports base_out*]
 
 # Return bus, 72 bits a slot, west to east
 foreach slot {0 1 2 3} {
+    set hold_delay [expr {$slot == 0 ? $bus_hold_delay : 0.0}]
     set_input_delay  {*}$outside -max [share [expr {60 - 15 * $slot}]] [slot_ports return_in 72 $slot]
-    set_input_delay  {*}$outside -min 0.0                             [slot_ports return_in 72 $slot]
+    set_input_delay  {*}$outside -min $hold_delay                     [slot_ports return_in 72 $slot]
 }
 foreach slot {0 1 2} {
     set_output_delay {*}$outside -max [share [expr {37 + 15 * $slot}]] [slot_ports return_out 72 $slot]
