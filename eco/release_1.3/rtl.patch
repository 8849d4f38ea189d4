--- a/rtl/granadilla_rab.sv
+++ b/rtl/granadilla_rab.sv
@@ -53,6 +53,7 @@
   logic on_state;
   logic power_on;
   logic [1:0] power_state;
+  logic power_restore;
   logic contexts_clear;
   logic switched_isolate_n;
   logic switched_reset;
@@ -204,6 +205,7 @@
     .drain_busy(drain_busy),
     .power_on(power_on),
     .power_state(power_state),
+    .power_restore(power_restore),
     .contexts_clear(contexts_clear),
     .quiesced(quiesced),
     .quiesce_req(quiesce_req),
@@ -286,6 +288,7 @@
     .config_done(config_done),
     .power_on(power_on),
     .power_state(power_state),
+    .power_restore(power_restore),
     .contexts_clear(contexts_clear),
     .command_busy(command_busy),
     .cmd_valid(cmd_valid),
--- a/rtl/rab_config.sv
+++ b/rtl/rab_config.sv
@@ -28,6 +28,7 @@
   // power state
   input  logic                     power_on,
   input  logic [1:0]               power_state,
+  input  logic                     power_restore,
   input  logic                     contexts_clear,
   output logic                     command_busy,
 
@@ -84,7 +85,7 @@
   localparam logic [1:0] COMMAND_STOP = 2'd1;
   localparam logic [1:0] COMMAND_READ = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'h5241_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5241_4202;
   localparam logic [31:0] PARAMS_VALUE = {19'd0, 5'(WINDOW_LOG2), 8'(CONTEXT_COUNT)};
 
   typedef enum logic [2:0] {
@@ -137,6 +138,10 @@
   logic [2:0]  result_status;
   logic [31:0] result_data;
 
+  // Rail restored flag
+  logic        restored;
+  logic        power_read;
+
   // Response queue
   localparam int RESPONSE_DEPTH = 2;
 
@@ -193,7 +198,7 @@
     case (address)
       16'h0000: global_data = ID_VALUE;
       16'h0004: global_data = PARAMS_VALUE;
-      16'h0008: global_data = {30'd0, power_state};
+      16'h0008: global_data = {29'd0, restored, power_state};
       16'h000C: global_data = scratch;
       16'h0100: global_data = segments_in;
       16'h0104: global_data = segments_bypassed;
@@ -335,6 +340,21 @@
     end
   end
 
+  // Rail restored flag of POWER
+  // A read takes the flag in its decode cycle and clears it there. A restore in that same cycle wins, so the
+  // flag stays set for the next read.
+  assign power_read = (state == DECODE) && !malformed && (opcode == OP_READ) && (address == 16'h0008);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restored <= 1'b0;
+    end else if (power_restore) begin
+      restored <= 1'b1;
+    end else if (power_read) begin
+      restored <= 1'b0;
+    end
+  end
+
   // Context enables
   // A stop clears the copy when it is issued and a start sets it once the switched domain reports it done.
   always_ff @(posedge clk) begin
--- a/rtl/rab_power_ctrl.sv
+++ b/rtl/rab_power_ctrl.sv
@@ -26,6 +26,7 @@
   input  logic       drain_busy,
   output logic       power_on,
   output logic [1:0] power_state,
+  output logic       power_restore,
   output logic       contexts_clear,
 
   // switched domain
@@ -191,6 +192,9 @@
 
   assign power_on = (state == ON);
 
+  // Last cycle of the power-up, for the restored flag of POWER
+  assign power_restore = (state == UP_ISOLATE);
+
   // On flag for clk_pm, from a flop so that the crossing sees no decode glitch
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
