IDCODE of the square derivative at 120 MHz in release 2.2, part number 0xB511 at version 2

diff -ruN a/rtl/rbs_pkg.sv b/rtl/rbs_pkg.sv
--- a/rtl/rbs_pkg.sv
+++ b/rtl/rbs_pkg.sv
@@ -72,7 +72,7 @@
   localparam int unsigned MACRO_EGRESS0 = 11;
 
   // TAP
-  localparam logic [31:0] IDCODE = 32'h1B51_0001;
+  localparam logic [31:0] IDCODE = 32'h2B51_1001;
   localparam logic [31:0] ID_VALUE = 32'h5242_5301;
 
 endpackage
