deliberate test bug: a POWER read decoded in the restore cycle clears RESTORED
--- a/rtl/rab_config.sv
+++ b/rtl/rab_config.sv
@@ -348,10 +348,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       restored <= 1'b0;
-    end else if (power_restore) begin
-      restored <= 1'b1;
     end else if (power_read) begin
       restored <= 1'b0;
+    end else if (power_restore) begin
+      restored <= 1'b1;
     end
   end
 
