deliberate test bug: in the scanner's head mask, the find-first-zero select of node 13 at level 1 stuck on its low half
--- a/rtl/rab_pkg.sv
+++ b/rtl/rab_pkg.sv
@@ -35,6 +35,26 @@
     return {found[0], index[0]};
   endfunction
 
+  // the same with the select of one node held on its low half
+  function automatic logic [6:0] find_first_set_64_stuck(input logic [63:0] bits, input int stuck_level, input int stuck_node);
+    logic [63:0]     found;
+    logic [63:0][5:0] index;
+    int              width;
+    for (int i = 0; i < 64; i++) begin
+      found[i] = bits[i];
+      index[i] = 6'(i);
+    end
+    width = 64;
+    for (int level = 0; level < 6; level++) begin
+      width = width / 2;
+      for (int i = 0; i < width; i++) begin
+        index[i] = (found[2*i] || (level == stuck_level && i == stuck_node)) ? index[2*i] : index[2*i+1];
+        found[i] = found[2*i] | found[2*i+1];
+      end
+    end
+    return {found[0], index[0]};
+  endfunction
+
   // highest set bit of a 48-bit vector, index 47 when empty
   function automatic logic [5:0] highest_set_48(input logic [47:0] bits);
     logic [63:0] reversed;
--- a/rtl/rab_scanner.sv
+++ b/rtl/rab_scanner.sv
@@ -219,7 +219,7 @@
 
   assign own_mask = result_valid && (result_context == mask_context);
   assign mask_set = mask_bits | (own_mask ? result_below : mask_below);
-  assign mask_clear = find_first_set_64(~mask_set);
+  assign mask_clear = find_first_set_64_stuck(~mask_set, 1, 13);
   assign mask_apply = mask_advance && (own_mask ? (result_head[31:6] == mask_tag) : mask_current);
   assign mask_moved = own_mask ? mask_bits[result_head[5:0]] : mask_bits[mask_position];
   assign mask_next_row = mask_tag + 26'd1;
