# -----------------------------------------------------------------------------
# strobe_early.patch
# Deliberate test bug: the read strobe comes a cycle early
# -----------------------------------------------------------------------------
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -312,7 +312,7 @@
   logic [3:0]       response_kind;
 
   assign finishing     = state == STATE_WAIT && complete;
-  assign control_read  = finishing && opcode == CONTROL_READ;
+  assign control_read  = state == STATE_START && !response_filled && opcode == CONTROL_READ;
   assign response_kind = refused ? RESPONSE_ERROR :
                          (opcode == DESCRIPTOR_READ || opcode == QUEUE_READ ||
                           opcode == PARTITION_READ || opcode == CONTROL_READ) ? RESPONSE_READ :
