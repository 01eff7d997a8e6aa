Bench cases of the fixed 125 MHz revision for the first piece of a cut whose far x edge lies a column left
of its shot's: first_piece, which the slot check judges, and first_piece_full, which fills the window so
that the piece's slot decides whether a later shot is stored, and joins the bench runs of the design.

--- a/design.json
+++ b/design.json
@@ -50,7 +50,8 @@
       "+test=window",
       "+test=tree",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=first_piece_full"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/aquifer_dcf_tb.sv
+++ b/tb/aquifer_dcf_tb.sv
@@ -1878,6 +1878,51 @@
   endtask
 
 
+  // A piece from 21,180 to 21,579, left by the cut of a shot from 21,050, cuts a shot from 21,080 to 21,779.
+  // That shot's first piece, from 21,080 to 21,179, ends in column 20, while the shot ends in column 21.
+  task automatic first_piece_cut(int y);
+    background(shot(21000, y - 100, 180, 500, 100));
+    offer(shot(21050, y, 530, 300, 200));
+    offer(shot(21080, y, 700, 300, 100));
+  endtask
+
+  // Shots every 30 units, each after 10 idle cycles, move the sweep past column 20 a little at a time. The
+  // slot check must then see the first piece's slot free within 32 cycles.
+  task automatic run_first_piece();
+    policy_late = 0;
+    policy_overflow = 0;
+    $display("PROGRESS first_piece: a cut whose first piece ends a column left of its shot");
+    first_piece_cut(100000);
+    for (int k = 1; k <= 40; k++) background(shot(21080 + 30 * k, 600000 + k * 200, 50, 50, 20), 10);
+    drain("first piece passed");
+    if (sb.count_cut != 2)
+      fail($sformatf("first_piece: %0d shots were cut, expected the two of the case", sb.count_cut));
+  endtask
+
+  // The same cut in slots 508 to 511, then 508 shots in column 20 that end in column 21 fill the window. A
+  // shot in column 21 finds it full and moves the sweep past the first piece and the case's first shot,
+  // which both end in column 20. Once both are freed, two more shots must each find a slot.
+  task automatic run_first_piece_full();
+    int full_before;
+    policy_late = 0;
+    policy_overflow = 0;
+    $display("PROGRESS first_piece_full: a cut whose first piece ends a column left of its shot, then a full window");
+    first_piece_cut(1040500);
+    for (int k = 0; k < 508; k++) background(shot(21100, k * 2048, 600, 100, 10));
+    full_before = sb.window_full_count;
+    background(shot(21600, 1045000, 50, 50, 10));
+    drain("window filled");
+    if (sb.window_full_count == full_before)
+      fail("first_piece_full: the shot in column 21 found a slot, so the window was never full");
+    full_before = sb.window_full_count;
+    $display("PROGRESS first_piece_full: two shots after the hold");
+    background(shot(21610, 1046000, 50, 50, 10), 100);
+    background(shot(21620, 1047000, 50, 50, 10));
+    drain("two shots after the hold");
+    if (sb.count_cut != 2)
+      fail($sformatf("first_piece_full: %0d shots were cut, expected the two of the case", sb.count_cut));
+  endtask
+
   task automatic run_tree();
     int X;
     int Y;
@@ -2094,6 +2139,8 @@
       "cuts": run_cuts();
       "neighbors": run_neighbors();
       "window": run_window();
+      "first_piece": run_first_piece();
+      "first_piece_full": run_first_piece_full();
       "tree": run_tree();
       "random": run_random();
       default: fail($sformatf("unknown test %s", test_name));
