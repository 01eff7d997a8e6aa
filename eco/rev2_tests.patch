Bench of the second stepping, aquifer_dcf_rev2_125: REVISION reads 2, and four cases of the window port's new
order. wait_chain holds a shot write behind the misses of a shot with nine uncached candidates, a cut's store
and the misses of a shot with eight, and checks the write's wait and the shot's first record; store_after_loss
offers a store while a shot write has lost the port; read_meets_write and read_waits_piece make a miss read of
a cut shot's slot meet the write of its first piece. Each case checks at the window macros' pins that its
meeting happened. The pins come from a monitor that binds into the models of the window's two macros, so that
it also sees them in a flattened design. It stands in the file of the slot check, which the design's bench does
not hold, so the four runs join the sign-off configuration's extra bench. Applied on the metal-only revision's
patches and the second stepping's RTL patch.

--- a/tb/aquifer_dcf_tb_pkg.sv
+++ b/tb/aquifer_dcf_tb_pkg.sv
@@ -1074,6 +1074,27 @@
     endfunction
   endclass
 
+  // Pins of one window macro, copied here by the pin monitor that binds into the macro's model
+  typedef struct packed {
+    bit        present;
+    bit        enable;
+    bit        write;
+    bit [8:0]  slot;
+    bit [63:0] write_data;
+    bit [63:0] read_data;
+  } macro_pins_t;
+
+  macro_pins_t main_pins;
+  macro_pins_t side_pins;
+
+  // One access of the window port, with the record written or read
+  typedef struct packed {
+    longint    cycle;
+    bit        write;
+    bit [8:0]  slot;
+    bit [79:0] record;
+  } port_access_t;
+
   // 32-bit xorshift (shift left 13, right 17, left 5)
   class xorshift;
     bit [31:0] state;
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
@@ -155,6 +155,12 @@
   // case's search waits behind the last one's, and the planned timeline then passes its deadlines.
   localparam int CASE_GAP = 40;
 
+  // Window port accesses while a port case watches, and the acceptance and first record of each shot
+  bit           port_log_on = 0;
+  port_access_t port_log[$];
+  longint       accept_cycle_of[bit [74:0]];
+  longint       first_record_of[longint];
+
   function automatic longint now_ps();
     return longint'($realtime * 1000.0);
   endfunction
@@ -257,6 +263,7 @@
     cycle_count++;
     edge_index = cycle_count;
     edge_ps = now_ps() + longint'(clk_half * 1000.0);
+    if (port_log_on) log_window_port(edge_index);
 
     // outputs known after reset
     if (reset_seen) begin
@@ -302,6 +309,7 @@
 
     if (in_take) begin
       took = 1;
+      accept_cycle_of[in_data[79:5]] = edge_index;
       offer_seen = 0;
       sb.accept(in_data, offer_cycle, edge_index, edge_ps, current.allow_late, current.allow_overflow);
       count_history_ps.push_back(edge_ps);
@@ -313,6 +321,8 @@
       if (sb.count_shots % 1000 == 0)
         $display("PROGRESS %s: %0d shots accepted at cycle %0d", test_name, sb.count_shots, edge_index);
     end
+    if (out_take && !out_data[1] && sb.first_count < sb.accept_cycles.size())
+      first_record_of[sb.accept_cycles[sb.first_count]] = edge_index;
     if (out_take) begin
       if (out_data[1]) sb.deferred_arrived(out_data, edge_index);
       else sb.first_arrived(out_data, edge_index, last_stall);
@@ -2255,6 +2265,516 @@
     drain("record just short of the probe");
   endtask
 
+  // Log the access that the window macros take at the coming edge, and the data of the read at the edge before
+  function automatic void log_window_port(longint edge_index);
+    port_access_t access;
+    macro_pins_t main_macro = main_pins;
+    macro_pins_t side_macro = side_pins;
+    if (port_log.size() > 0 && !port_log[$].write && port_log[$].cycle == edge_index - 1)
+      port_log[$].record = {main_macro.read_data, side_macro.read_data[15:0]};
+    if (!main_macro.present || !side_macro.present) return;
+    if (main_macro.enable != side_macro.enable ||
+        (main_macro.enable && (main_macro.write != side_macro.write || main_macro.slot != side_macro.slot)))
+      fail($sformatf("window port: the main and side macros take different accesses at cycle %0d", edge_index));
+    if (!main_macro.enable) return;
+    access.cycle = edge_index;
+    access.write = main_macro.write;
+    access.slot = main_macro.slot;
+    access.record = main_macro.write ? {main_macro.write_data, side_macro.write_data[15:0]} : 80'b0;
+    port_log.push_back(access);
+  endfunction
+
+  // Start a fresh log. A build without the pin monitor of the window cannot run these cases.
+  task automatic start_port_log(string what);
+    if (!main_pins.present || !side_pins.present) begin
+      fail($sformatf("%s: the window port pins are not seen; the case needs tb/expiry_hold_check.sv in the build", what));
+      finish_run();
+    end
+    port_log.delete();
+    accept_cycle_of.delete();
+    port_log_on = 1;
+  endtask
+
+  function automatic longint accepted_cycle(bit [79:0] record);
+    if (!accept_cycle_of.exists(record[79:5])) return -1;
+    return accept_cycle_of[record[79:5]];
+  endfunction
+
+  // log index of the first write of a record from a cycle on, the user flags aside
+  function automatic int find_write(bit [79:0] record, longint from);
+    foreach (port_log[i])
+      if (port_log[i].cycle >= from && port_log[i].write && port_log[i].record[79:5] == record[79:5]) return i;
+    return -1;
+  endfunction
+
+  // log index of the access at a cycle, -1 while the port is idle
+  function automatic int access_at(longint cycle);
+    foreach (port_log[i]) if (port_log[i].cycle == cycle) return i;
+    return -1;
+  endfunction
+
+  function automatic bit read_at(longint cycle, int slot = -1);
+    int i = access_at(cycle);
+    return i >= 0 && !port_log[i].write && (slot < 0 || int'(port_log[i].slot) == slot);
+  endfunction
+
+  function automatic bit write_at(longint cycle, int slot = -1);
+    int i = access_at(cycle);
+    return i >= 0 && port_log[i].write && (slot < 0 || int'(port_log[i].slot) == slot);
+  endfunction
+
+  // accesses from one cycle to another, with cycles counted from a reference edge
+  function automatic string port_text(longint from, longint to, longint reference);
+    string text = "";
+    string kind;
+    foreach (port_log[i]) begin
+      if (port_log[i].cycle < from || port_log[i].cycle > to) continue;
+      kind = port_log[i].write ? "write" : "read";
+      text = {text, $sformatf(" %s %0d at %0d,", kind, port_log[i].slot, port_log[i].cycle - reference)};
+    end
+    return text.len() > 0 ? text.substr(0, text.len() - 2) : " none";
+  endfunction
+
+  // Measure at which age a shot's record reaches the window when the port is free
+  task automatic calibrate_write_age(output int age);
+    int X = next_region();
+    bit [79:0] lone = shot(X, 960000, 100, 100, 20);
+    int written;
+    start_port_log("write age");
+    offer(lone);
+    drain("lone shot");
+    written = find_write(lone, accepted_cycle(lone));
+    if (written < 0) begin
+      fail("window port: the record of a lone shot was never written");
+      age = 4;
+    end else begin
+      age = int'(port_log[written].cycle - accepted_cycle(lone));
+    end
+    $display("PROGRESS %s: a lone shot is written %0d cycles after its acceptance", test_name, age);
+  endtask
+
+  // Shot H's write in one variant of the chain
+  typedef struct {
+    longint accepted;
+    longint written;
+    int     wait_cycles;
+    int     read_losses;
+    int     piece_losses;
+    int     busy;
+    int     latency;
+  } chain_result_t;
+
+  // a window write that no accepted shot made, that is a cut's piece
+  function automatic bit piece_write(int i);
+    return port_log[i].write && !accept_cycle_of.exists(port_log[i].record[79:5]);
+  endfunction
+
+  // a read of a slot that a piece took earlier, that is a piece read back for its tree insertion
+  function automatic bit read_back(int i);
+    if (port_log[i].write) return 0;
+    for (int k = i - 1; k >= 0; k--) begin
+      if (port_log[k].write && port_log[k].slot == port_log[i].slot) return piece_write(k) && !shot_slot_before(k);
+    end
+    return 0;
+  endfunction
+
+  function automatic bit shot_slot_before(int i);
+    for (int k = i - 1; k >= 0; k--)
+      if (port_log[k].write && port_log[k].slot == port_log[i].slot && !piece_write(k)) return 1;
+    return 0;
+  endfunction
+
+  // Shot A has eight uncached neighbors and a ninth candidate that only the tree's coarse bounds name, all in
+  // the nine slots beside its own, so its search reads three extra words and it reads its misses until its
+  // deadline. Shot B has eight uncached neighbors of its own and reads after A. In the chain the cut shot C
+  // comes just ahead of A, behind another cut C0 whose box it overlaps, so it waits for C0's store and is
+  // corrected with C0's three pieces: C0's pieces come just before A's reads, and C's store between A's
+  // reads and B's. In the other arrangement C follows A through the lookup and stores its pieces after B's
+  // fourth read. Shot H, far off in y, is offered so that its allocation write falls among these pieces and
+  // reads; C0's store keeps in_ready low from its request until its pieces are in the tree, so H comes first.
+  task automatic chain_variant(bit chain, int pieces, int c_after, int b_after, int h_after, int write_age,
+                               output chain_result_t result);
+    int X = next_region();
+    int ya = 100000;
+    int yb = 300000;
+    int yc = 500000;
+    bit [79:0] a;
+    bit [79:0] b;
+    bit [79:0] c;
+    bit [79:0] c0;
+    bit [79:0] p;
+    bit [79:0] p0;
+    bit [79:0] h;
+    longint tc;
+    longint ta;
+    int h_write;
+    free_slots(X);
+
+    // Neighbors of A and B, then fillers so that all of them miss
+    for (int k = 0; k < 8; k++) background(shot(X + k, ya + k * 450, 1000, 100, 50 + k));
+    background(shot(X + 8, ya + 3650, 1000, 100, 50));
+    for (int k = 0; k < 8; k++) background(shot(X + 9 + k, yb + k * 450, 1000, 100, 50 + k));
+    fillers(X + 20, 10);
+
+    // Cut partners, cached when the cut shots are looked up
+    if (chain) begin
+      p = pieces == 2 ? shot(X + 40, yc - 50, 400, 150, 200) : shot(X + 40, yc + 100, 400, 100, 200);
+      p0 = shot(X + 41, yc + 1200, 400, 50, 150);
+      c0 = shot(X + 100, yc + 1100, 800, 300, 150);
+      c = shot(X + 110, yc, 700, 1300, 100);
+    end else begin
+      p = pieces == 2 ? shot(X + 40, yc - 50, 600, 150, 150) : shot(X + 40, yc + 100, 600, 100, 150);
+      c = shot(X + 505, yc, 600, 300, 150);
+    end
+    a = shot(X + 500, ya, 3, 3600, 60);
+    b = shot(X + 510, yb, 3, 3250, 60);
+    h = shot(X + 515, 800000 + h_after * 200, 100, 100, 20);
+    start_port_log("wait_chain");
+    background(p, 20);
+    if (chain) begin
+      background(p0, 20);
+      background(c0, 20);
+      background(c);
+      while (accepted_cycle(c) < 0) @(posedge clk);
+      tc = accepted_cycle(c);
+      offer_at(a, tc + c_after, 1);
+      while (accepted_cycle(a) < 0) @(posedge clk);
+      ta = accepted_cycle(a);
+    end else begin
+      background(a, CASE_GAP);
+      while (accepted_cycle(a) < 0) @(posedge clk);
+      ta = accepted_cycle(a);
+      offer_at(c, ta + c_after, 1);
+    end
+    offer_at(b, ta + b_after, 1);
+    offer_at(h, ta + h_after);
+    drain("wait chain");
+
+    // Wait of H's write, what the port served meanwhile, and how long it stayed busy with misses and pieces
+    result.accepted = accepted_cycle(h);
+    h_write = find_write(h, result.accepted);
+    result.read_losses = 0;
+    result.piece_losses = 0;
+    result.busy = 0;
+    if (h_write < 0) begin
+      fail($sformatf("wait_chain: the record of shot H (%s) was never written to the window", record_text(h)));
+      result.written = -1;
+      result.wait_cycles = 99;
+    end else begin
+      result.written = port_log[h_write].cycle;
+      result.wait_cycles = int'(result.written - result.accepted) - write_age;
+      for (longint t = result.accepted + write_age; t < result.written; t++) begin
+        if (read_at(t)) result.read_losses++;
+        else if (write_at(t)) result.piece_losses++;
+      end
+      for (longint t = result.accepted + write_age; ; t++) begin
+        int i = access_at(t);
+        if (i < 0 || (port_log[i].write && !piece_write(i) && i != h_write) || read_back(i)) break;
+        result.busy++;
+      end
+    end
+    result.latency = first_record_of.exists(result.accepted) ? int'(first_record_of[result.accepted] - result.accepted) : -1;
+    $display("PROGRESS wait_chain: %s, %0d pieces, %s B %0d and H %0d cycles after A; H waited %0d cycles (%0d reads, %0d piece writes), port busy for %0d cycles from its due cycle, first record after %0d",
+             chain ? "chain" : "store after four reads", pieces,
+             chain ? $sformatf("A %0d cycles after C,", ta - tc) : $sformatf("C %0d,", accepted_cycle(c) - ta),
+             accepted_cycle(b) - ta, result.accepted - ta, result.wait_cycles, result.read_losses,
+             result.piece_losses, result.busy, result.latency);
+    $display("PROGRESS wait_chain:   port from A's age 18:%s", port_text(ta + 18, ta + 45, ta));
+    if (h_write >= 0 && result.wait_cycles > 7)
+      fail($sformatf("wait_chain: shot H's allocation write waited %0d cycles, more than 7 (%0d lost to reads, %0d to piece writes)",
+                     result.wait_cycles, result.read_losses, result.piece_losses));
+    if (result.latency < 0 || result.latency > LATENCY_BOUND)
+      fail($sformatf("wait_chain: shot H's first record left %0d cycles after acceptance, bound %0d",
+                     result.latency, LATENCY_BOUND));
+  endtask
+
+  task automatic run_wait_chain();
+    int write_age;
+    chain_result_t result;
+    int longest = 0;
+    int chains = 0;
+    int worst = 0;
+    policy_late = 0;
+    policy_overflow = 0;
+    calibrate_write_age(write_age);
+
+    // H due at C0's pieces, with A's reads, C's pieces and B's reads behind them
+    for (int a_after = 1; a_after <= 2; a_after++) begin
+      for (int pieces = 2; pieces <= 3; pieces++) begin
+        for (int h_after = 14; h_after <= 17; h_after++) begin
+          chain_variant(1, pieces, a_after, 6, h_after, write_age, result);
+          if (result.read_losses >= 4 && result.busy > 8) chains++;
+          if (result.wait_cycles <= 7 && result.wait_cycles > longest) longest = result.wait_cycles;
+        end
+      end
+    end
+
+    // H due at B's first read, with C's pieces after B's fourth
+    for (int pieces = 2; pieces <= 3; pieces++) begin
+      for (int h_after = 28; h_after <= 33; h_after++) begin
+        chain_variant(0, pieces, 6, 12, h_after, write_age, result);
+        if (result.read_losses >= 4 && result.piece_losses >= 2) worst++;
+        if (result.wait_cycles <= 7 && result.wait_cycles > longest) longest = result.wait_cycles;
+      end
+    end
+    $display("PROGRESS wait_chain: %0d chains kept the port busy for more than 8 cycles, %0d writes lost four reads and then a cut's pieces; longest wait %0d cycles",
+             chains, worst, longest);
+    if (chains == 0)
+      fail("wait_chain: no shot write lost four cycles to reads at the head of a chain longer than 8 cycles, so the chain never formed");
+    if (worst == 0)
+      fail("wait_chain: no shot write lost four cycles to reads and then waited for a cut's pieces");
+  endtask
+
+  // offer a shot once the bench has reached a cycle; a background shot may be LATE or NEIGHBORS
+  task automatic offer_at(bit [79:0] record, longint cycle, bit background_shot = 0);
+    while (cycle_count < cycle - 1) @(posedge clk);
+    if (background_shot) background(record);
+    else offer(record);
+  endtask
+
+  // Shot S is written while a reader's misses hold the port, and the store of a cut that follows the reader
+  // through the lookup by two cycles is taken while S waits
+  typedef struct {
+    longint s_written;
+    longint nominal;
+    longint first_piece;
+    int     piece_age;
+    bit     lost_to_read;
+    bit     pieces_first;
+  } store_result_t;
+
+  task automatic store_variant(int s_after, int write_age, output store_result_t result);
+    int X = next_region();
+    int Y0 = 425984;
+    bit [79:0] p;
+    bit [79:0] c;
+    bit [79:0] r;
+    bit [79:0] s;
+    bit [79:0] z;
+    longint tc;
+    int s_write;
+    int c_write;
+    free_slots(X);
+
+    // Reader with five uncached neighbors in the eight slots of one level-6 node
+    for (int k = 0; k < 5; k++) background(shot(X + k, Y0 + 100 + k * 300, 1000, 100, 30));
+    fillers(X + 10, 8);
+    p = shot(X + 20, Y0 + 50050, 400, 150, 150);
+    c = shot(X + 100, Y0 + 50100, 800, 300, 150);
+    r = shot(X + 500, Y0 + 100, 3, 1400, 20);
+    s = shot(X + 600, Y0 + 80000, 2000, 100, 120);
+    z = shot(X + 900, Y0 + 80000, 3, 100, 100);
+    start_port_log("store_after_loss");
+    background(p, 20);
+    background(c, 20);
+    background(r);
+    while (accepted_cycle(c) < 0) @(posedge clk);
+    tc = accepted_cycle(c);
+    offer_at(s, tc + s_after);
+
+    // A later shot sees S as its neighbor, with S's own box and dose
+    offer(z, CASE_GAP);
+    drain("store after a lost write");
+
+    // What the port did around S's write
+    result.nominal = accepted_cycle(s) + write_age;
+    s_write = find_write(s, accepted_cycle(s));
+    c_write = find_write(c, tc);
+    result.s_written = s_write < 0 ? -1 : port_log[s_write].cycle;
+    result.first_piece = -1;
+    if (c_write >= 0)
+      foreach (port_log[i])
+        if (port_log[i].cycle > port_log[c_write].cycle && piece_write(i) && result.first_piece < 0)
+          result.first_piece = port_log[i].cycle;
+    result.piece_age = result.first_piece < 0 ? -1 : int'(result.first_piece - tc);
+    result.lost_to_read = read_at(result.nominal);
+    result.pieces_first = result.first_piece >= 0 && result.s_written > result.first_piece;
+    $display("PROGRESS store_after_loss: S %0d cycles after the cut shot, due at %0d, written at %s; first piece at %0d;%s",
+             accepted_cycle(s) - tc, result.nominal - tc,
+             result.s_written < 0 ? "no cycle" : $sformatf("%0d", result.s_written - tc), result.piece_age,
+             port_text(tc + 14, tc + 36, tc));
+    if (s_write < 0)
+      fail($sformatf("store_after_loss: the record of shot S (%s) was never written to the window", record_text(s)));
+    else if (result.s_written > result.nominal + 7)
+      fail($sformatf("store_after_loss: shot S's allocation write waited %0d cycles, more than 7",
+                     result.s_written - result.nominal));
+    if (result.first_piece < 0)
+      fail("store_after_loss: the cut's pieces were never written to the window");
+
+    // Nothing but S's own record lands in S's slot until the later shot has been looked up
+    if (s_write >= 0)
+      foreach (port_log[i])
+        if (i > s_write && port_log[i].write && port_log[i].slot == port_log[s_write].slot)
+          fail($sformatf("store_after_loss: slot %0d of shot S was written again at cycle %0d with %s",
+                         port_log[i].slot, port_log[i].cycle - tc, record_text(port_log[i].record)));
+  endtask
+
+  task automatic run_store_after_loss();
+    int write_age;
+    store_result_t result;
+    int piece_age = -1;
+    int met = 0;
+    policy_late = 0;
+    policy_overflow = 0;
+    calibrate_write_age(write_age);
+    for (int s_after = 12; s_after <= 22; s_after++) begin
+      store_variant(s_after, write_age, result);
+      if (result.piece_age >= 0) begin
+        if (piece_age < 0) piece_age = result.piece_age;
+        else if (result.piece_age != piece_age)
+          fail($sformatf("store_after_loss: the cut's first piece was written at age %0d, at %0d in the other variants, so the store was not taken at once",
+                         result.piece_age, piece_age));
+      end
+      if (result.lost_to_read && result.pieces_first &&
+          (result.first_piece == result.nominal + 1 || result.first_piece == result.nominal + 2)) begin
+        met++;
+        $display("PROGRESS store_after_loss: S lost the port to a read and the store's pieces followed %0d cycles later",
+                 result.first_piece - result.nominal);
+      end
+    end
+    if (met == 0)
+      fail("store_after_loss: in no variant did a shot write lose the port to a read while a store was taken, so the case never met its condition");
+  endtask
+
+  // The cut shot C has eight cached neighbors, which hold every cache entry through its three lane beats, so
+  // its own record is not installed. Old pieces, freed after they have pushed C past them, take the slots of
+  // one tree node, where one or two old pieces that C's search passes by stay. The probe R behind C names
+  // those pieces and C's slot, misses all of them and reads them one a cycle, C's slot last, while the cut's
+  // pieces are written.
+  typedef struct {
+    int     cut_slot;
+    longint rewrite;
+    int     rewrite_age;
+    bit     met;
+    bit     waited;
+    bit     returned;
+  } meeting_result_t;
+
+  task automatic meeting_variant(string name, int old_pieces, int pieces, int gap, output meeting_result_t result);
+    int X = next_region();
+    int XA = ((X >> 10) + 1) << 10;
+    int Y0 = 425984;
+    bit [79:0] p;
+    bit [79:0] c;
+    bit [79:0] r;
+    int old_slots[$];
+    int c_write;
+    int rewrite;
+    longint tc;
+
+    // Pieces far left in x fill the slots of C's neighbors, and expire once the sweep moves to the next column
+    free_slots(XA - 200);
+    for (int k = 0; k < 8; k++) background(shot(XA - 100 + k, Y0 + 1500, 10, 10, 20));
+    background(shot(XA - 90, Y0 + 1100, 2000, 50, 20));
+    if (old_pieces > 1) background(shot(XA - 89, Y0 + 1200, 2000, 50, 20));
+    free_slots(XA);
+    fillers(XA + 1, 8);
+
+    // Eight neighbors of C, the last of them the cut partner
+    for (int k = 0; k < 7; k++) background(shot(XA + 10 + k, Y0 + 100 + k * 40, 400, 30, 20), 20);
+    case (pieces)
+      1: p = shot(XA + 20, Y0 + 50, 400, 500, 150);
+      2: p = shot(XA + 20, Y0 + 50, 400, 150, 150);
+      default: p = shot(XA + 20, Y0 + 200, 400, 50, 150);
+    endcase
+    c = shot(XA + 100, Y0 + 100, 800, 300, 150);
+    r = shot(XA + 500, Y0 + 300, 3, 900, 20);
+    start_port_log(name);
+    background(p, 20);
+    background(c, 20);
+    background(r, gap);
+    drain(name);
+
+    // Slots of the old pieces, of C, and C's rewrite with its first piece
+    result.met = 0;
+    result.waited = 0;
+    result.returned = 1;
+    tc = accepted_cycle(c);
+    c_write = find_write(c, tc);
+    result.cut_slot = c_write < 0 ? -1 : int'(port_log[c_write].slot);
+    rewrite = -1;
+    if (c_write >= 0)
+      foreach (port_log[i])
+        if (i > c_write && port_log[i].write && int'(port_log[i].slot) == result.cut_slot && rewrite < 0) rewrite = i;
+    result.rewrite = rewrite < 0 ? -1 : port_log[rewrite].cycle;
+    result.rewrite_age = int'(result.rewrite - tc);
+    for (int k = 0; k < old_pieces; k++) begin
+      int old_write = -1;
+      foreach (port_log[i])
+        if (port_log[i].write && port_log[i].record[79:60] == 20'(XA - 90 + k) && old_write < 0) old_write = i;
+      if (old_write >= 0) old_slots.push_back(int'(port_log[old_write].slot));
+    end
+    $display("PROGRESS %s: %0d old pieces, %0d pieces, R %0d cycles after C:%s", name, old_pieces, pieces,
+             accepted_cycle(r) - tc, port_text(tc + 20, tc + 40, tc));
+    if (c_write < 0 || rewrite < 0 || old_slots.size() != old_pieces) begin
+      fail($sformatf("%s: the window writes of the case are not all there (cut shot %0d, rewrite %0d, %0d old pieces)",
+                     name, c_write, rewrite, old_slots.size()));
+      return;
+    end
+
+    // A read of C's slot after the rewrite returns the first piece
+    foreach (port_log[i])
+      if (i > rewrite && !port_log[i].write && int'(port_log[i].slot) == result.cut_slot &&
+          port_log[i].record != port_log[rewrite].record) begin
+        result.returned = 0;
+        fail($sformatf("%s: the read of slot %0d at cycle %0d returned %s, after the rewrite with %s", name,
+                       result.cut_slot, port_log[i].cycle - tc, record_text(port_log[i].record),
+                       record_text(port_log[rewrite].record)));
+      end
+
+    // R's read of C's slot right after the rewrite, with R's read of an old piece before the store's writes
+    if (read_at(result.rewrite + 1, result.cut_slot)) begin
+      longint earlier = result.rewrite - 1;
+      while (write_at(earlier) && piece_write(access_at(earlier))) earlier--;
+      foreach (old_slots[k]) begin
+        if (read_at(earlier, old_slots[k])) begin
+          result.met = earlier == result.rewrite - 1;
+          result.waited = earlier < result.rewrite - 1;
+        end
+      end
+    end
+  endtask
+
+  task automatic run_read_meets_write();
+    meeting_result_t result;
+    int met = 0;
+    policy_late = 0;
+    policy_overflow = 0;
+    for (int old_pieces = 1; old_pieces <= 2; old_pieces++) begin
+      for (int gap = 0; gap <= 10; gap += 2) begin
+        meeting_variant("read_meets_write", old_pieces, 1, gap, result);
+        if (result.met) begin
+          met++;
+          $display("PROGRESS read_meets_write: the read of slot %0d met the write of its first piece at C's age %0d",
+                   result.cut_slot, result.rewrite_age);
+        end
+      end
+    end
+    if (met == 0)
+      fail("read_meets_write: no read of the cut slot met the write of its piece in one cycle, so the case never met its condition");
+  endtask
+
+  task automatic run_read_waits_piece();
+    meeting_result_t result;
+    int waited = 0;
+    policy_late = 0;
+    policy_overflow = 0;
+    for (int pieces = 2; pieces <= 3; pieces++) begin
+      for (int old_pieces = 1; old_pieces <= 2; old_pieces++) begin
+        for (int gap = 0; gap <= 10; gap += 2) begin
+          meeting_variant("read_waits_piece", old_pieces, pieces, gap, result);
+          if (result.waited) begin
+            waited++;
+            $display("PROGRESS read_waits_piece: the read of slot %0d waited behind the cut's other pieces for the write of its own at C's age %0d",
+                     result.cut_slot, result.rewrite_age);
+          end
+        end
+      end
+    end
+    if (waited == 0)
+      fail("read_waits_piece: no read of the cut slot waited while the write of its piece waited, so the case never met its condition");
+  endtask
+
   // run selection
   initial begin : main
     string period_text;
@@ -2297,6 +2817,10 @@
       "first_piece_full": run_first_piece_full();
       "tree": run_tree();
       "random": run_random();
+      "wait_chain": run_wait_chain();
+      "store_after_loss": run_store_after_loss();
+      "read_meets_write": run_read_meets_write();
+      "read_waits_piece": run_read_waits_piece();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain("end of run");
--- a/tb/expiry_hold_check.sv
+++ b/tb/expiry_hold_check.sv
@@ -1,4 +1,4 @@
-// Expiry hold at the window slots
+// Expiry hold and port pins at the window
 `timescale 1ns/1ps
 
 module expiry_hold_check (
@@ -161,3 +161,58 @@
   .write_main(write_main),
   .slot_free(u_allocator.slot_free)
 );
+
+// Window macro pins as the port cases read them. The monitor binds into the models of the two window macros,
+// which are the only instances of their sizes and stay whole when the design is flattened, and copies their
+// pins into the bench's package. It checks nothing itself, and leaves the test and mask pins alone.
+module window_macro_pins #(
+  parameter bit SIDE = 1'b0,
+  parameter int WIDTH = 64
+) (
+  input logic             enable,
+  input logic             write,
+  input logic             read,
+  input logic [8:0]       address,
+  input logic [WIDTH-1:0] write_data,
+  input logic [WIDTH-1:0] read_data
+);
+
+  aquifer_dcf_tb_pkg::macro_pins_t pins;
+
+  // Gather the access that the macro takes at its next edge
+  always @* begin
+    pins = '0;
+    pins.present = 1'b1;
+    pins.enable = enable & (write | read);
+    pins.write = write;
+    pins.slot = address;
+    pins.write_data = 64'(write_data);
+    pins.read_data = 64'(read_data);
+  end
+
+  // Copy it into this macro's place in the package
+  if (SIDE) begin : g_side
+    always @* aquifer_dcf_tb_pkg::side_pins = pins;
+  end else begin : g_main
+    always @* aquifer_dcf_tb_pkg::main_pins = pins;
+  end
+
+endmodule
+
+bind RM_IHPSG13_1P_512x64_c2_bm_bist window_macro_pins #(.SIDE(1'b0), .WIDTH(64)) u_window_macro_pins (
+  .enable(A_MEN),
+  .write(A_WEN),
+  .read(A_REN),
+  .address(A_ADDR),
+  .write_data(A_DIN),
+  .read_data(A_DOUT)
+);
+
+bind RM_IHPSG13_1P_512x16_c2_bm_bist window_macro_pins #(.SIDE(1'b1), .WIDTH(16)) u_window_macro_pins (
+  .enable(A_MEN),
+  .write(A_WEN),
+  .read(A_REN),
+  .address(A_ADDR),
+  .write_data(A_DIN),
+  .read_data(A_DOUT)
+);
