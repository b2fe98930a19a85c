IDCODE of the 3:2 die at 150 MHz in release 1.6, part number 0xB510 at version 3

diff -ruN a/rtl/rbs_pkg.sv b/rtl/rbs_pkg.sv
--- a/rtl/rbs_pkg.sv
+++ b/rtl/rbs_pkg.sv
@@ -72,7 +72,7 @@
   localparam int unsigned MACRO_EGRESS0 = 11;
 
   // TAP
-  localparam logic [31:0] IDCODE = 32'h1B51_0001;
+  localparam logic [31:0] IDCODE = 32'h3B51_0001;
   localparam logic [31:0] ID_VALUE = 32'h5242_5301;
 
 endpackage
