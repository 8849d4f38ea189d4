deliberate test bug: a malformed POWER read clears RESTORED
--- a/rtl/rab_config.sv
+++ b/rtl/rab_config.sv
@@ -343,7 +343,7 @@
   // Rail restored flag of POWER
   // A read takes the flag in its decode cycle and clears it there. A restore in that same cycle wins, so the
   // flag stays set for the next read.
-  assign power_read = (state == DECODE) && !malformed && (opcode == OP_READ) && (address == 16'h0008);
+  assign power_read = (state == DECODE) && (opcode == OP_READ) && (address == 16'h0008);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
