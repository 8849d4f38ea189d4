deliberate test bug: a start leaves the end entry as it was
--- a/rtl/rab_context_table.sv
+++ b/rtl/rab_context_table.sv
@@ -375,7 +375,7 @@
     end
 
     always_ff @(posedge end_clock) begin
-      end_pointer[c] <= start_here ? command_seq : end_next;
+      end_pointer[c] <= end_next;
     end
   end
 
