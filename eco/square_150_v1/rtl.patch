IDCODE of the square derivative's 150 MHz grade in release 2.2, part number 0xB512 at version 1

diff -ruN a/rtl/rbs_pkg.sv b/rtl/rbs_pkg.sv
--- a/rtl/rbs_pkg.sv
+++ b/rtl/rbs_pkg.sv
@@ -72,7 +72,7 @@
   localparam int unsigned MACRO_EGRESS0 = 11;
 
   // TAP
-  localparam logic [31:0] IDCODE = 32'h1B51_0001;
+  localparam logic [31:0] IDCODE = 32'h1B51_2001;
   localparam logic [31:0] ID_VALUE = 32'h5242_5301;
 
 endpackage
