deliberate test bug: RESTORED is cleared when the POWER answer leaves the queue, not at its decode
--- a/rtl/rab_config.sv
+++ b/rtl/rab_config.sv
@@ -345,12 +345,24 @@
   // flag stays set for the next read.
   assign power_read = (state == DECODE) && !malformed && (opcode == OP_READ) && (address == 16'h0008);
 
+  logic       power_pending;
+  logic [1:0] power_answer;
+
+  always_ff @(posedge clk) begin
+    if (state == DECODE) begin
+      power_pending <= power_read;
+    end
+    if (response_push) begin
+      power_answer[response_write_pointer] <= power_pending;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       restored <= 1'b0;
     end else if (power_restore) begin
       restored <= 1'b1;
-    end else if (power_read) begin
+    end else if (response_pop && power_answer[response_read_pointer]) begin
       restored <= 1'b0;
     end
   end
