deliberate test bug: ID keeps revision 1
--- a/rtl/rab_config.sv
+++ b/rtl/rab_config.sv
@@ -85,7 +85,7 @@
   localparam logic [1:0] COMMAND_STOP = 2'd1;
   localparam logic [1:0] COMMAND_READ = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'h5241_4202;
+  localparam logic [31:0] ID_VALUE = 32'h5241_4201;
   localparam logic [31:0] PARAMS_VALUE = {19'd0, 5'(WINDOW_LOG2), 8'(CONTEXT_COUNT)};
 
   typedef enum logic [2:0] {
