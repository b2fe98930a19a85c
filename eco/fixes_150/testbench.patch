Expect the IDCODE of the 3:2 die at 150 MHz in release 1.6 in the bench

diff -ruN a/tb/rbs_tb.sv b/tb/rbs_tb.sv
--- a/tb/rbs_tb.sv
+++ b/tb/rbs_tb.sv
@@ -26,9 +26,9 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
-  // Release 1.5 sets the version field to 1. The bench keeps its own value, so that a design with another IDCODE
-  // fails whatever its package says.
-  localparam logic [31:0] TAP_IDCODE = 32'h1B51_0001;
+  // Release 1.6 on the 3:2 die at 150 MHz takes part number 0xB510 at version 3. The bench keeps
+  // its own value, so that a design with another IDCODE fails whatever its package says.
+  localparam logic [31:0] TAP_IDCODE = 32'h3B51_0001;
 
   // Ports
   logic clk_core = 1'b0;
