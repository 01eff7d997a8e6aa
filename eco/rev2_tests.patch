Bench of the second stepping, aquifer_dcf_rev2_125: REVISION reads 2. Applied on the metal-only revision's
patches and the second stepping's RTL patch.

--- a/tb/aquifer_dcf_tb.sv
+++ b/tb/aquifer_dcf_tb.sv
@@ -71,7 +71,7 @@
   localparam bit [11:0] VIOLATION_COUNT = 12'h020;
   localparam bit [11:0] REVISION = 12'h024;
   localparam bit [31:0] ID_VALUE = 32'h41444346;
-  localparam bit [31:0] REVISION_VALUE = 32'h00000001;
+  localparam bit [31:0] REVISION_VALUE = 32'h00000002;
 
   typedef struct packed {
     bit [79:0] record;
