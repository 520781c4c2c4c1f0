# -----------------------------------------------------------------------------
# bit3_hidden.patch
# Deliberate test bug: STATUS bit 3 reads 0
# -----------------------------------------------------------------------------
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -131,7 +131,7 @@
       GENERATOR_CONTROL: read_data = {16'd0, filter_length, 6'd0, cam_select, generator_enable};
       PRESCALE:          read_data = {16'd0, prescale};
       ANGLE_OFFSET:      read_data = {19'd0, angle_offset};
-      STATUS:            read_data = {18'd0, tooth, 4'd0, sync_lost, revolution,
+      STATUS:            read_data = {18'd0, tooth, 4'd0, 1'b0, revolution,
                                       base_bus[BASE_STALLED], base_bus[BASE_SYNCHRONIZED]};
       TOOTH_PERIOD:      read_data = {8'd0, tooth_period};
       ANGLE:             read_data = {3'd0, base_bus[BASE_ANGLE_1 +: 13], 3'd0, base_bus[BASE_ANGLE_0 +: 13]};
