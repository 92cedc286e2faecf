diff --git a/rtl/oqpsk_pkg.sv b/rtl/oqpsk_pkg.sv
index b490c9c..846da4f 100644
--- a/rtl/oqpsk_pkg.sv
+++ b/rtl/oqpsk_pkg.sv
@@ -29,7 +29,7 @@ package oqpsk_pkg;
   localparam logic [7:0] REG_OCCUPANCY2  = 8'h12;
   localparam logic [7:0] REG_LANE_DELAY  = 8'h13;
 
-  localparam logic [31:0] ID_VALUE = 32'h0A5B_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0A5B_0101;
 
   // RING STATUS CODES
   localparam logic [7:0] RING_DONE         = 8'h01;
