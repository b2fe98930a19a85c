Expect the IDCODE of the square derivative at 120 MHz in release 2.2 in the bench

diff -ruN a/tb/rbs_tb.sv b/tb/rbs_tb.sv
--- a/tb/rbs_tb.sv
+++ b/tb/rbs_tb.sv
@@ -26,9 +26,9 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
-  // Release 1.5 sets the version field to 1. The bench keeps its own value, so that a design with another IDCODE
-  // fails whatever its package says.
-  localparam logic [31:0] TAP_IDCODE = 32'h1B51_0001;
+  // Release 2.2 of the square derivative at 120 MHz takes part number 0xB511 at version 2. The bench keeps
+  // its own value, so that a design with another IDCODE fails whatever its package says.
+  localparam logic [31:0] TAP_IDCODE = 32'h2B51_1001;
 
   // Ports
   logic clk_core = 1'b0;
