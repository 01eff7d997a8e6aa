Fixed 125 MHz revision, aquifer_dcf_fix125: the first piece of a cut takes the right-edge tag of its own far
x edge. Release 1.0 keeps the tag of the whole shot, so where that piece is the part left of the overlap its
slot stays taken until the sweep passes the shot's column (design review, row 53).

--- a/rtl/window_manager.v
+++ b/rtl/window_manager.v
@@ -347,9 +347,14 @@
     assign alloc_home = placing_piece1 ? store_piece1[43:35]
                       : placing_piece2 ? piece2[43:35]
                       : shot_data[59:51];
-    assign placed_piece = placing_piece1 ? store_piece1 : piece2;
+
+    // Tag each piece by its own far x edge. Piece 0 rewrites its shot's tag, because the part left of a cut
+    // can end a column left of the shot.
+    assign placed_piece = placing_piece1 ? store_piece1
+                        : placing_piece2 ? piece2
+                        : piece0;
     assign placed_x_far = placed_piece[63:44] + {8'd0, placed_piece[23:12]} - 20'd1;
-    assign tag_value = (placing_piece1 | placing_piece2) ? placed_x_far[19:10] : shot_x_far[19:10];
+    assign tag_value = store_step ? placed_x_far[19:10] : shot_x_far[19:10];
 
     slot_allocator u_allocator (
         .clk(clk),
@@ -375,8 +380,8 @@
         .scan_en(scan_en),
         .waiting_valid(waiting_valid),
         .waiting_column(waiting_x[19:10]),
-        .tag_write(alloc_enable & alloc_found),
-        .tag_slot(alloc_slot),
+        .tag_write((alloc_enable & alloc_found) | writing_piece0),
+        .tag_slot(writing_piece0 ? store_slot0 : alloc_slot),
         .tag_value(tag_value),
         .scan_group(scan_group),
         .scan_round(scan_round),
