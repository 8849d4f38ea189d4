--- a/tests/e2/README.rst
+++ b/tests/e2/README.rst
@@ -23,6 +23,14 @@
 the block wakes, and context 3 is started again at a new, unaligned sequence
 number and reassembles three more segments.
 
+Release 1.3 adds register reads to this sequence. The power-up after reset
+and the one after sleep must each set ``RESTORED`` (``POWER`` bit 2). After
+reset, the first ``POWER`` read in state 0 must give ``0x00000004`` and the
+next one ``0x00000000``. After sleep, the first read once ``pm_sleep_ack``
+has fallen must give ``0x00000004`` and the second ``0x00000000``. While
+asleep ``POWER`` must read ``0x00000002``, and ``ID`` must read
+``0x52414202``. Release 1.2's netlist fails these reads.
+
 Power loss
 ----------
 
--- a/tests/e2/granadilla_rab_e2_tb.sv
+++ b/tests/e2/granadilla_rab_e2_tb.sv
@@ -8,6 +8,7 @@
   localparam int MAX_BYPASS_BEATS = 64;
   localparam int TIMEOUT_CYCLES = 3000;
   localparam int MAX_REPORTS = 12;
+  localparam logic [31:0] ID_VALUE = 32'h5241_4202;
 
   logic clk_core = 1'b0;
   logic clk_pm = 1'b0;
@@ -345,6 +346,9 @@
     end
   endtask
 
+  // Value of the last POWER read that wait_power_state made
+  logic [31:0] power_value = 'x;
+
   task automatic wait_power_state(input logic [1:0] wanted, input string what);
     logic [7:0] status;
     logic [31:0] value;
@@ -360,6 +364,22 @@
       if (value[1:0] !== wanted) begin
         fail($sformatf("%s: power state %b, expected %0d", what, value[1:0], wanted));
       end
+      power_value = value;
+    end
+  endtask
+
+  // One read of a global register, every bit compared
+  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [15:0] tag,
+                                input string what);
+    logic [7:0] status;
+    logic [31:0] value;
+    begin
+      configure(8'd4, 0, 32'd0, address, 8'd0, tag, status, value);
+      $display("E2: %s: register %h reads %h, status %0d", what, address, value, status);
+      if (status !== 8'd0 || value !== expected) begin
+        fail($sformatf("%s: register %h reads %h with status %0d, expected %h with status 0", what, address, value,
+                       status, expected));
+      end
     end
   endtask
 
@@ -443,6 +463,12 @@
 
     // Power-up after reset, then one context
     wait_power_state(2'd0, "power-up after reset");
+    $display("E2: POWER reads %h at the power-up after reset", power_value);
+    if (power_value !== 32'h0000_0004) begin
+      fail($sformatf("power-up after reset: first POWER read in state 0 is %h, expected 00000004", power_value));
+    end
+    check_register(16'h0008, 32'h0000_0000, 16'h0300, "second POWER read after reset");
+    check_register(16'h0000, ID_VALUE, 16'h0301, "ID");
     first_sequence = 32'hFFFF_FF30;
     start_context(CONTEXT, first_sequence, 8'd10, 1);
     $display("E2: context %0d started at cycle %0d", CONTEXT, cycle);
@@ -467,6 +493,9 @@
     send_segment(0, 32'h8000_0001, 5, 5, 1'b1);
     send_segment(CONTEXT, 32'h0000_0000, 96, 6, 1'b1);
     wait_power_state(2'd2, "asleep");
+    if (power_value !== 32'h0000_0002) begin
+      fail($sformatf("asleep: POWER is %h, expected 00000002", power_value));
+    end
     wait_drained(CONTEXT, first_sequence + 205, "bypass while asleep");
     $display("E2: %0d bypassed beats while asleep", bypass_received - bypass_before);
     if (bypass_sent - bypass_before != 9) begin
@@ -482,6 +511,8 @@
     @(negedge clk_pm);
     pm_sleep_req = 1'b0;
     wait_ack(1'b0, "wake request");
+    check_register(16'h0008, 32'h0000_0004, 16'h0302, "first POWER read after sleep");
+    check_register(16'h0008, 32'h0000_0000, 16'h0303, "second POWER read after sleep");
     wait_power_state(2'd0, "power-up after sleep");
     $display("E2: awake at cycle %0d", cycle);
 
