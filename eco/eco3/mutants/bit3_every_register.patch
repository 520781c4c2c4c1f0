# -----------------------------------------------------------------------------
# bit3_every_register.patch
# Deliberate test bug: every register shows the flag in bit 3
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -140,6 +140,7 @@
       EVENT_DROPS:       read_data = event_drops;
       default:           read_data = 32'd0;
     endcase
+    read_data[3] = read_data[3] | sync_lost;
   end
 
 endmodule
