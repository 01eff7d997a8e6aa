Second stepping, aquifer_dcf_rev2_125: REVISION reads 2. Applied on the metal-only revision's patched copy.

--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -40,7 +40,7 @@
     localparam [31:0] BLOCK_ID = 32'h41444346;
 
     // Stepping number, each bit from a tie cell of its own in the layout, so that a metal change can set it
-    localparam [3:0] STEPPING = 4'd1;
+    localparam [3:0] STEPPING = 4'd2;
 
     reg        cut_enable;
     reg [11:0] min_width;
