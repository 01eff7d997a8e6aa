Metal-only 125 MHz revision, aquifer_dcf_metal125: a read-only REVISION register at word 9 (offset 0x024)
gives the stepping number, 1 in this revision. Earlier revisions leave the word unmapped, so a read there
answers with apb_pslverr. Applied on the fixed revision's patched copy.

--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -35,9 +35,13 @@
     localparam [9:0] WORD_STATUS = 10'd6;
     localparam [9:0] WORD_SHOT_COUNT = 10'd7;
     localparam [9:0] WORD_VIOLATION_COUNT = 10'd8;
+    localparam [9:0] WORD_REVISION = 10'd9;
 
     localparam [31:0] BLOCK_ID = 32'h41444346;
 
+    // Stepping number, each bit from a tie cell of its own in the layout, so that a metal change can set it
+    localparam [3:0] STEPPING = 4'd1;
+
     reg        cut_enable;
     reg [11:0] min_width;
     reg [11:0] min_height;
@@ -104,6 +108,9 @@
                 read_value = status_violation_count;
                 from_core = 1'b1;
             end
+            WORD_REVISION: begin
+                read_value = {28'd0, STEPPING};
+            end
             default: begin
                 mapped = 1'b0;
             end
