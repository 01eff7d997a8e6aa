Bench of the metal-only 125 MHz revision, aquifer_dcf_metal125, for the read-only REVISION register at word 9
(offset 0x024). The register run maps the word, and a new case, revision, reads it after each reset, in the
first pclk cycle after each, while rst_n is asserted and while shots flow, and checks that 0x028 still answers
with apb_pslverr. The design's bench already lists twelve runs, the most that it may have, so the register
run takes the revision case as well. Applied on the fixed revision's patches and the metal-only RTL patch.

--- a/tb/aquifer_dcf_tb.sv
+++ b/tb/aquifer_dcf_tb.sv
@@ -69,7 +69,9 @@
   localparam bit [11:0] STATUS = 12'h018;
   localparam bit [11:0] SHOT_COUNT = 12'h01C;
   localparam bit [11:0] VIOLATION_COUNT = 12'h020;
+  localparam bit [11:0] REVISION = 12'h024;
   localparam bit [31:0] ID_VALUE = 32'h41444346;
+  localparam bit [31:0] REVISION_VALUE = 32'h00000001;
 
   typedef struct packed {
     bit [79:0] record;
@@ -523,6 +525,7 @@
       3: return {4'b0, m.max_height, 4'b0, m.max_width};
       4: return {23'b0, m.dose_limit};
       5: return {8'b0, m.min_overlap};
+      9: return REVISION_VALUE;
       default: return 0;
     endcase
   endfunction
@@ -567,7 +570,7 @@
     apb_transfer(write, address, wdata, rdata, error, done_ps, aligned);
     state_after = core_state();
     judge_error = 1;
-    if (address[11:2] > 8) begin
+    if (address[11:2] > 9) begin
       expect_error = 1;
     end else if (write) begin
       expect_error = !limit_address(address);
@@ -581,7 +584,7 @@
       fail($sformatf("APB %s 0x%03h: pslverr %0d, expected %0d", write ? "write" : "read", address,
                      error, expect_error));
     if (!write) begin
-      if (address[11:2] > 8 || (judge_error && expect_error)) begin
+      if (address[11:2] > 9 || (judge_error && expect_error)) begin
         if (rdata !== 0) fail($sformatf("APB read 0x%03h with pslverr returned 0x%08h, expected 0", address, rdata));
       end else if (!status_address(address)) begin
         expected = limit_value(address);
@@ -827,6 +830,7 @@
       1: reg_access(0, DOSE_LIMIT, 0, value, 1);
       2: reg_access(1, DOSE_LIMIT, 32'd190, value, 1);
       3: reg_access(0, ID, 0, value, 1);
+      4: revision_read("in the first pclk cycle after presetn", 1);
       default: ;
     endcase
     apb_busy = 0;
@@ -1287,14 +1291,15 @@
   task automatic run_registers();
     bit [31:0] patterns[4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
     bit [11:0] limits[5] = '{CONTROL, MIN_SIZE, APERTURE, DOSE_LIMIT, MIN_OVERLAP};
-    bit [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h030, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
-    bit [11:0] read_only[4] = '{ID, STATUS, SHOT_COUNT, VIOLATION_COUNT};
+    bit [11:0] unmapped[7] = '{12'h028, 12'h030, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    bit [11:0] read_only[5] = '{ID, STATUS, SHOT_COUNT, VIOLATION_COUNT, REVISION};
     policy_late = 1;
     policy_overflow = 1;
 
     $display("PROGRESS registers: reset values");
     #2000;
     reg_expect(ID, ID_VALUE);
+    reg_expect(REVISION, REVISION_VALUE);
     foreach (limits[i]) reg_check(limits[i]);
     reg_expect(STATUS, 32'h1);
     reg_expect(SHOT_COUNT, 0);
@@ -1319,6 +1324,7 @@
       reg_write(unmapped[i], 32'h00000000);
     end
     reg_expect(ID, ID_VALUE);
+    reg_expect(REVISION, REVISION_VALUE);
     foreach (limits[i]) reg_check(limits[i]);
     reg_expect(SHOT_COUNT, 0);
 
@@ -1328,6 +1334,7 @@
     reg_write(12'h013, 300);
     reg_check(DOSE_LIMIT);
     reg_check(12'h016);
+    reg_check(12'h027);
     restore_limits();
     settle_limits();
 
@@ -1377,6 +1384,149 @@
     check_quiet_status("access during core reset");
   endtask
 
+  // REVISION read, judged on its own so that every miss names the register
+  task automatic revision_read(string moment, bit aligned = 0);
+    bit [31:0] value;
+    bit error;
+    longint done_ps;
+    apb_transfer(0, REVISION, 0, value, error, done_ps, aligned);
+    if (error)
+      fail($sformatf("REVISION read %s answered with apb_pslverr, expected 0x%08h without an error", moment,
+                     REVISION_VALUE));
+    else if (value !== REVISION_VALUE)
+      fail($sformatf("REVISION read %s returned 0x%08h, expected 0x%08h", moment, value, REVISION_VALUE));
+  endtask
+
+  // REVISION write, which must be refused, then a read that must find the value unchanged
+  task automatic revision_write(string moment, bit [31:0] value);
+    bit [31:0] ignored;
+    bit error;
+    longint done_ps;
+    apb_transfer(1, REVISION, value, ignored, error, done_ps);
+    if (!error)
+      fail($sformatf("REVISION write of 0x%08h %s answered without apb_pslverr", value, moment));
+    revision_read($sformatf("after a write of 0x%08h %s", value, moment));
+  endtask
+
+  // word 10, the first past REVISION, read and written
+  task automatic unmapped_check(string moment);
+    bit [31:0] value;
+    bit error;
+    longint done_ps;
+    apb_transfer(0, 12'h028, 0, value, error, done_ps);
+    if (!error) fail($sformatf("read of unmapped 0x028 %s answered without apb_pslverr", moment));
+    if (value !== 0) fail($sformatf("read of unmapped 0x028 %s returned 0x%08h, expected 0", moment, value));
+    apb_transfer(1, 12'h028, 32'h00000002, value, error, done_ps);
+    if (!error) fail($sformatf("write of unmapped 0x028 %s answered without apb_pslverr", moment));
+  endtask
+
+  // every limit word as the mirror holds it, to show that no refused write reached one
+  task automatic limits_unchanged();
+    bit [11:0] limits[5] = '{CONTROL, MIN_SIZE, APERTURE, DOSE_LIMIT, MIN_OVERLAP};
+    foreach (limits[i]) reg_check(limits[i]);
+  endtask
+
+  // REVISION after each reset alone and both together, in the first pclk cycle after each, and while shots flow
+  task automatic run_revision();
+    int accepted_before;
+    int reads = 0;
+    int writes = 0;
+    policy_late = 1;
+    policy_overflow = 1;
+
+    $display("PROGRESS %s: REVISION after the start", test_name);
+    apb_lock();
+    revision_read("after the start");
+    revision_write("after the start", 32'hFFFFFFFE);
+    unmapped_check("after the start");
+    apb_busy = 0;
+    reg_expect(ID, ID_VALUE);
+    limits_unchanged();
+
+    // Change a limit first, so that a refused write that reached a limit word would show in the shots' records
+    $display("PROGRESS %s: REVISION while shots flow", test_name);
+    reg_write(DOSE_LIMIT, 190);
+    settle_limits();
+    mixed_traffic(sensitive_mix(), 600);
+    while (offer_queue.size() > 100) begin
+      #(real'(stimulus_rng.range(100, 600)));
+      apb_lock();
+      revision_read("while shots flow");
+      reads++;
+      if (stimulus_rng.chance(40)) begin
+        revision_write("while shots flow", stimulus_rng.next());
+        writes++;
+      end
+      if (stimulus_rng.chance(20)) unmapped_check("while shots flow");
+      apb_busy = 0;
+    end
+    $display("PROGRESS %s: %0d REVISION reads and %0d refused writes while shots flowed", test_name, reads,
+             writes);
+    drain("REVISION while shots flow");
+    limits_unchanged();
+
+    // Release presetn at a falling pclk edge and start the read there. Its access phase then waits for
+    // apb_pready, which rises only once the release has passed the reset synchronizer.
+    $display("PROGRESS %s: presetn alone in mid-traffic, REVISION in the first pclk cycle after it", test_name);
+    mixed_traffic(sensitive_mix(), 350);
+    cycles(150);
+    apb_reset(20.0, 300.0, 4);
+    $display("PROGRESS %s: the REVISION read from the first pclk cycle after presetn waited %0d cycles", test_name,
+             apb_waits);
+    apb_lock();
+    revision_read("after presetn");
+    unmapped_check("after presetn");
+    apb_busy = 0;
+    limits_unchanged();
+    drain("presetn alone");
+
+    // Read STATUS once the register side sees the core in reset, so that it must answer with apb_pslverr,
+    // then REVISION, which must not
+    $display("PROGRESS %s: rst_n alone in mid-traffic, REVISION during it and in the first pclk cycle after it",
+             test_name);
+    reg_write(DOSE_LIMIT, 170);
+    settle_limits();
+    accepted_before = sb.accepted;
+    mixed_traffic(sensitive_mix(), 350);
+    wait (sb.accepted >= accepted_before + 100);
+    fork
+      core_reset(60);
+      begin
+        wait (rst_n === 1'b0);
+        #300;
+        reg_check(STATUS);
+        apb_lock();
+        revision_read("while rst_n is asserted");
+        apb_busy = 0;
+        wait (rst_n === 1'b1);
+        apb_lock();
+        revision_read("in the first pclk cycle after rst_n");
+        apb_busy = 0;
+      end
+    join
+    drain("rst_n alone");
+    check_quiet_status("rst_n alone");
+
+    // Both resets end at the same clk edge. The read starts at the next falling pclk edge.
+    $display("PROGRESS %s: both resets in mid-traffic, REVISION in the first pclk cycle after them", test_name);
+    reg_write(DOSE_LIMIT, 210);
+    settle_limits();
+    accepted_before = sb.accepted;
+    mixed_traffic(sensitive_mix(), 350);
+    wait (sb.accepted >= accepted_before + 100);
+    joint_reset(25);
+    apb_lock();
+    revision_read("in the first pclk cycle after both resets");
+    unmapped_check("after both resets");
+    apb_busy = 0;
+    limits_unchanged();
+    drain("both resets");
+    settle_limits();
+    mixed_traffic(sensitive_mix(), 150);
+    drain("after both resets");
+    check_quiet_status("both resets");
+  endtask
+
   // one overdosed pair per case, giving each cut shape (1 below, 2 above, 4 left, 8 right)
   task automatic cut_shape_case(int mask, int gap);
     int X = next_region();
@@ -2135,7 +2285,11 @@
       "backpressure": run_backpressure();
       "reset_core": run_reset_core();
       "reset_apb": run_reset_apb();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        run_revision();
+      end
+      "revision": run_revision();
       "cuts": run_cuts();
       "neighbors": run_neighbors();
       "window": run_window();
