Second stepping, aquifer_dcf_rev2_125: the window port serves a cut's piece writes first, then the neighbor
cache's miss reads, then a new shot's write, then the read-back of a queued piece. A shot write that has lost
four cycles, to reads or to piece writes, goes ahead of the reads, and no new store is taken until it is
written. The pieces have a write register of their own. A shot takes its slot as it enters the window
manager's shot register, is written from there or from the op register, and is offered to the tree from the
cycle of its write. The cache asks for the next shot's first read in the cycle before it takes that shot, two
cycles after the last read of the shot ahead. REVISION reads 2. Applied on the metal-only revision's patched
copy.

--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -40,7 +40,7 @@
     localparam [31:0] BLOCK_ID = 32'h41444346;
 
     // Stepping number, each bit from a tie cell of its own in the layout, so that a metal change can set it
-    localparam [3:0] STEPPING = 4'd1;
+    localparam [3:0] STEPPING = 4'd2;
 
     reg        cut_enable;
     reg [11:0] min_width;
--- a/rtl/neighbor_cache.v
+++ b/rtl/neighbor_cache.v
@@ -114,8 +114,11 @@
     reg lookup_one_beat;
     reg lookup_two_beats;
 
-    // Read request and reads in flight
+    // Read request and reads in flight. The request may hold the first read of the next shot, asked for in
+    // the cycle before that shot is taken.
     reg request_valid;
+    reg request_early;
+    reg [3:0] early_index;
     reg [7:0] request_entry;
     reg flight_valid;
     reg [7:0] flight_entry;
@@ -302,6 +305,11 @@
     wire overlap_take;
     wire cand_skip;
     wire [15:0] incoming_missing;
+    reg [15:0] early_hit_candidate;
+    wire [15:0] early_missing;
+    wire [15:0] early_taken;
+    wire early_possible;
+    wire early_load;
     wire [7:0] hit_entry;
     wire [7:0] hit_neighbors;
     wire [15:0] missing;
@@ -381,8 +389,28 @@
     assign cand_take = cand_valid & cand_ready;
     assign overlap_take = cand_take & lookup_valid;
     assign cand_skip = cand_malformed | cand_overflow | cand_late;
+    assign early_taken = request_early ? (16'd1 << early_index) : 16'd0;
     assign incoming_missing = incoming_pending & ~incoming_hit_candidate & ~incoming_install_candidate
-                            & ~incoming_arrival_candidate;
+                            & ~incoming_arrival_candidate & ~early_taken;
+
+    // Misses of the shot waiting for lookup, in the cycle before it is taken: no entry holds the slot, and
+    // no read of the shot in lookup brings it in this cycle or the next
+    always @(*) begin : early_hits
+        integer entry;
+        integer candidate;
+        reg [8:0] slot;
+        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
+            slot = cand_slots[9 * candidate +: 9];
+            early_hit_candidate[candidate] = (lookup_stored & (slot == lookup_slot))
+                                           | (read_data_valid & (slot == read_data_slot))
+                                           | (flight_valid & (slot == read_slot));
+            for (entry = 0; entry < 8; entry = entry + 1)
+                early_hit_candidate[candidate] = early_hit_candidate[candidate]
+                                               | (entry_valid[entry] & incoming_match[16 * entry + candidate]);
+        end
+    end
+
+    assign early_missing = cand_skip ? 16'd0 : incoming_pending & ~early_hit_candidate;
 
     // Test the hits for overlap in the first cycle of the shot
     always @(*) begin : hit_tests
@@ -459,7 +487,8 @@
     assign install_evicts = install_new ? victim : 8'd0;
 
     // A read reserved as a shot comes in takes an entry that is neither one of its hits nor the install's
-    assign reserve_candidates = victim_candidates & ~(cand_take ? incoming_hit_entry : 8'd0)
+    assign reserve_candidates = victim_candidates
+                              & ~((cand_take | early_possible) ? incoming_hit_entry : 8'd0)
                               & ~(overlap_take ? install_evicts : 8'd0);
     assign victim_available = |reserve_candidates;
 
@@ -527,35 +556,41 @@
     wire [LANES*8+7:0] move_beat;
     wire [LANES*8+7:0] next_beat;
 
-    // Age of the shot in the next cycle. The later limits of a shot with few candidates apply from its second
-    // cycle, so that the candidate count stays off the first cycle's read request.
-    assign age_next = cycle_count + 6'd1 - (cand_take ? cand_stamp : lookup_stamp);
+    // The shot in lookup has issued its last read, which is on its way, and is sure to leave at the next
+    // edge. The next shot may then ask for its first read now, two cycles ahead of that read.
+    assign early_possible = lookup_valid & flight_valid & ~request_valid & ~|pending & lane_free;
+
+    // Age in the next cycle of the shot that reads then. The later limits of a shot with few candidates apply
+    // from its second cycle, so that the candidate count stays off the first cycle's read request.
+    assign age_next = cycle_count + 6'd1 - ((cand_take | early_possible) ? cand_stamp : lookup_stamp);
     assign may_read_next = (age_next <= MOST_AGE)
-                         | (~cand_take & lookup_two_beats & (age_next <= 6'd26))
-                         | (~cand_take & lookup_one_beat & (age_next <= 6'd27));
+                         | (~cand_take & ~early_possible & lookup_two_beats & (age_next <= 6'd26))
+                         | (~cand_take & ~early_possible & lookup_one_beat & (age_next <= 6'd27));
 
     assign read_valid = request_valid & may_read;
     assign issue_now = read_valid & read_ready;
-    assign request_cancel = request_valid & ~issue_now & (~may_read | lookup_overflow);
+    assign request_cancel = request_valid & ~issue_now & (~may_read | (lookup_overflow & ~request_early));
     assign request_free = ~request_valid | issue_now | request_cancel;
 
     assign request_wanted = |missing & may_read_next & (cand_take | (~overflow_next & ~lookup_late));
     assign need_reserve = cand_take | ~&kept_next;
     assign request_load = request_free & request_wanted & (~need_reserve | victim_available);
-    assign request_pick = first_of_16(missing);
+    assign early_load = early_possible & cand_valid & |early_missing & may_read_next & victim_available;
+    assign request_pick = first_of_16(early_possible ? early_missing : missing);
     assign pending_next = missing & ~(request_load ? request_pick : 16'd0);
     assign request_stays = request_valid & ~issue_now & ~request_cancel;
     assign request_valid_next = request_stays | request_load;
 
-    // A miss left is either still pending or in the request, whichever way the request goes
-    assign work_left = |pending | request_stays;
+    // A miss left is either still pending or in the request, whichever way the request goes. An early request
+    // belongs to the shot coming in.
+    assign work_left = |pending | (request_stays & ~request_early);
 
     // Give up once no read may start and work is left; more than eight neighbors wins at the lane stage
     assign late_next = lookup_late | (lookup_valid & ~lookup_skip & ~may_read_next & work_left);
 
     // Done when nothing is left to read and nothing is on its way. An arriving record that makes more than
     // eight neighbors ends the reads a cycle later, which keeps its overlap test off the hand-over.
-    assign reads_in_flight = flight_valid | issue_now;
+    assign reads_in_flight = flight_valid | (issue_now & ~request_early);
     assign lookup_done = lookup_valid
                        & (lookup_skip | (~reads_in_flight & (~work_left | lookup_overflow | late_next)));
 
@@ -574,7 +609,7 @@
 
     // Take the next shot at the edge where the one in lookup is sure to leave: no read is left to start or
     // on its way, and the lane stage is empty. Known a cycle ahead, so the tree sees a register.
-    assign request_valid_after = cand_take ? request_load : (request_valid_next & ~move);
+    assign request_valid_after = cand_take ? request_valid_next : (request_valid_next & ~move);
     assign lane_empty_next = ~move & lane_free;
     assign move_certain_next = (cand_take | (lookup_valid & ~move)) & ~issue_now & ~request_valid_after
                              & ~|pending_next & lane_empty_next;
@@ -598,12 +633,14 @@
             lookup_late <= 1'b0;
             may_read <= 1'b0;
             request_valid <= 1'b0;
+            request_early <= 1'b0;
             flight_valid <= 1'b0;
             move_certain <= 1'b0;
         end else begin
             may_read <= may_read_next;
             flight_valid <= issue_now;
-            request_valid <= request_valid_after;
+            request_valid <= request_valid_after | early_load;
+            request_early <= early_load;
             move_certain <= move_certain_next;
             if (cand_take) begin
                 lookup_valid <= 1'b1;
@@ -613,9 +650,10 @@
                             : (incoming_hit_entry | ((|incoming_install_candidate) ? install_target : 8'd0)
                                | ((|incoming_arrival_candidate) ? arrival_fill : 8'd0));
                 kept <= 8'd0;
-                reserved <= (request_load & need_reserve) ? reserve_victim : 8'd0;
+                reserved <= (request_early ? request_entry : 8'd0)
+                          | ((request_load & need_reserve) ? reserve_victim : 8'd0);
                 lookup_overflow <= 1'b0;
-                lookup_late <= 1'b0;
+                lookup_late <= request_stays & ~may_read_next;
             end else begin
                 lookup_first <= 1'b0;
                 pending <= pending_next;
@@ -629,7 +667,7 @@
                     kept <= kept_next;
                     reserved <= (reserved & ~(read_data_valid ? arrival_entry : 8'd0)
                                           & ~(request_cancel ? request_entry : 8'd0))
-                              | ((request_load & need_reserve) ? reserve_victim : 8'd0);
+                              | (((request_load & need_reserve) | early_load) ? reserve_victim : 8'd0);
                 end
             end
         end
@@ -674,11 +712,12 @@
     wire [3:0] request_index = index_of_16(request_pick);
 
     always @(posedge clk) begin
-        if (request_load) begin
-            read_slot[8:1] <= cand_take ? cand_slots[18 * request_index[3:1] + 1 +: 8]
-                                        : candidate_node[request_index[3:1]];
+        if (request_load | early_load) begin
+            read_slot[8:1] <= (cand_take | early_possible) ? cand_slots[18 * request_index[3:1] + 1 +: 8]
+                                                           : candidate_node[request_index[3:1]];
             read_slot[0] <= request_index[0];
-            request_entry <= need_reserve ? reserve_victim : 8'd0;
+            request_entry <= (need_reserve | early_load) ? reserve_victim : 8'd0;
+            early_index <= request_index;
         end
         flight_entry <= request_entry;
         arrival_entry <= flight_valid ? flight_entry : 8'd0;
@@ -702,7 +741,7 @@
             entry_valid <= 8'd0;
         end else begin
             for (entry = 0; entry < 8; entry = entry + 1) begin
-                if (request_load & need_reserve & reserve_victim[entry])
+                if (((request_load & need_reserve) | early_load) & reserve_victim[entry])
                     entry_valid[entry] <= 1'b0;
                 else if (arrival_fill[entry] | install_entry[entry])
                     entry_valid[entry] <= 1'b1;
--- a/rtl/window_manager.v
+++ b/rtl/window_manager.v
@@ -43,7 +43,7 @@
     output reg store_stored2,
 
     // tree operations
-    output reg op_valid,
+    output op_valid,
     input op_ready,
     output reg op_search,
     output reg op_insert,
@@ -74,7 +74,7 @@
     output [79:0] read_data,
 
     // window writes for the cache
-    output reg write_valid,
+    output write_valid,
     output reg [8:0] write_slot,
     output [79:0] write_data,
 
@@ -95,6 +95,9 @@
     reg shot_malformed;
     reg shot_split_columns;
     reg shot_split_rows;
+    reg [8:0] shot_slot;
+    reg shot_stored;
+    reg shot_unwritten;
     wire shot_leaving;
     wire shot_allocating;
 
@@ -126,6 +129,7 @@
     wire [9:0] queue_first;
     wire head_mark;
     wire head_insertion;
+    wire fetch_wanted;
     wire fetch_issue;
     reg fetch_pending;
     reg fetch_arrived;
@@ -145,10 +149,20 @@
     wire scan_round;
     wire [63:0] scan_expired;
 
-    // window port
-    reg [63:0] write_main;
-    reg [10:0] write_side;
+    // window port, with a write register for the pieces of a cut; a shot is written from the shot register
+    // or the op register, which hold its record anyway
+    reg piece_write_valid;
+    reg [63:0] piece_write_main;
+    reg [10:0] piece_write_side;
+    reg op_unwritten;
+    wire shot_write_valid;
+    reg [1:0] shot_write_losses;
+    reg shot_write_ahead;
+    wire shot_write_grant;
+    wire [63:0] write_main;
+    wire [10:0] write_side;
     wire port_enable;
+    wire [8:0] registered_address;
     wire [8:0] port_address;
     wire read_issue;
     reg read_pending;
@@ -161,22 +175,26 @@
     wire read_written;
     wire [63:0] main_read_data;
     wire [15:0] side_read_data;
+    reg op_full;
     wire op_transfer;
 
     //--------------------------------------------------------------------------------------------------------
     // Shot register
 
-    // A shot moves on once the op register is empty, no cut piece read back from the window needs it, and no
-    // store takes the allocator or the window port
-    assign shot_leaving = shot_valid & ~op_valid & ~fetch_pending & ~fetch_arrived & ~store_step;
-    assign shot_allocating = shot_leaving & ~shot_malformed;
-    assign rule_ready = ~shot_valid | shot_leaving;
+    // A shot takes its slot and tag as it enters, unless a store step has the allocator, so that its window
+    // write can be asked for from its first cycle here. It moves on once the op register is empty and no cut
+    // piece read back from the window needs it.
+    assign shot_leaving = shot_valid & ~op_full & ~fetch_pending & ~fetch_arrived;
+    assign rule_ready = (~shot_valid | shot_leaving) & ~store_step;
+    assign shot_allocating = rule_valid & rule_ready & ~rule_malformed;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             shot_valid <= 1'b0;
         else if (rule_ready)
             shot_valid <= rule_valid;
+        else if (shot_leaving)
+            shot_valid <= 1'b0;
     end
 
     // Clock the shot register only when it takes a shot
@@ -200,6 +218,8 @@
         shot_malformed <= rule_malformed;
         shot_split_columns <= rule_split_columns;
         shot_split_rows <= rule_split_rows;
+        shot_slot <= alloc_slot;
+        shot_stored <= shot_allocating & alloc_found;
     end
 
     //--------------------------------------------------------------------------------------------------------
@@ -209,8 +229,9 @@
     // early, then piece 0 rewrites the shot's own slot. These steps go ahead of a new shot's allocation,
     // because the cut shot is old and re-fracture waits for the answer. A store waits for room in the
     // insertion queue, never for the tree: the tree takes the queued insertions only once the shots ahead
-    // of them have moved on through re-fracture.
-    assign store_ready = ~store_active & queue_room;
+    // of them have moved on through re-fracture. A shot write that has gone ahead of the reads takes no new
+    // store until it is written, so that only the pieces of the store in progress still go first.
+    assign store_ready = ~store_active & queue_room & ~shot_write_ahead;
     assign store_accept = store_valid & store_ready;
     assign placing_piece1 = store_accept & store_count[1];
     assign placing_piece2 = place_piece2;
@@ -282,8 +303,9 @@
 
     // Read a piece back from the window once no shot waits for the op register, in a port cycle that neither
     // a write nor a cache read needs; pieces_waiting keeps further shots out meanwhile
-    assign fetch_issue = head_insertion & ~op_valid & ~shot_valid & ~fetch_pending & ~fetch_arrived
-                       & ~write_valid & ~read_valid;
+    assign fetch_wanted = head_insertion & ~op_full & ~shot_valid & ~fetch_pending & ~fetch_arrived
+                        & ~piece_write_valid;
+    assign fetch_issue = fetch_wanted & ~read_valid;
     assign queue_pop = head_mark | fetch_issue;
     assign queue_count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
 
@@ -345,7 +367,7 @@
 
     assign op_mark = cut_mark;
     assign pieces_waiting = place_piece2 | (queue_count != 5'd0) | fetch_pending | fetch_arrived
-                          | (op_valid & op_piece);
+                          | (op_full & op_piece);
     assign idle = ~store_active & ~pieces_waiting;
 
     //--------------------------------------------------------------------------------------------------------
@@ -354,11 +376,11 @@
     assign alloc_enable = placing_piece1 | placing_piece2 | shot_allocating;
 
     // A shot of zero width at x 0 ends left of the field, so its slot expires at the first visit
-    assign tag_left_of_field = ~store_step & (shot_data[79:60] == 20'd0) & (shot_data[39:28] == 12'd0);
+    assign tag_left_of_field = ~store_step & (rule_data[79:60] == 20'd0) & (rule_data[39:28] == 12'd0);
 
     assign alloc_home = placing_piece1 ? store_piece1[43:35]
                       : placing_piece2 ? piece2[43:35]
-                      : shot_data[59:51];
+                      : rule_data[59:51];
 
     // Tag each piece by its own far x edge. Piece 0 rewrites its shot's tag, because the part left of a cut
     // can end a column left of the shot.
@@ -366,7 +388,7 @@
                         : placing_piece2 ? piece2
                         : piece0;
     assign placed_x_far = placed_piece[63:44] + {8'd0, placed_piece[23:12]} - 20'd1;
-    assign tag_value = store_step ? placed_x_far[19:10] : shot_x_far[19:10];
+    assign tag_value = store_step ? placed_x_far[19:10] : rule_x_far[19:10];
 
     slot_allocator u_allocator (
         .clk(clk),
@@ -411,6 +433,9 @@
     //--------------------------------------------------------------------------------------------------------
     // Tree operations
 
+    // Offer a stored shot to the tree from the cycle that writes its record, so that no search names the
+    // slot before the window holds it
+    assign op_valid = op_full & (~op_unwritten | shot_write_grant);
     assign op_transfer = op_valid & op_ready;
 
     // A piece of zero width or height overlaps nothing, so it keeps its slot but stays out of the tree. A
@@ -421,24 +446,24 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            op_valid <= 1'b0;
+            op_full <= 1'b0;
             op_search <= 1'b0;
             op_insert <= 1'b0;
             op_piece <= 1'b0;
             op_stored <= 1'b0;
         end else if (fetch_arrived) begin
-            op_valid <= 1'b1;
+            op_full <= 1'b1;
             op_search <= 1'b0;
             op_insert <= ~read_empty & ~fetch_void & ~fetch_overwritten;
             op_piece <= 1'b1;
         end else if (shot_leaving) begin
-            op_valid <= 1'b1;
+            op_full <= 1'b1;
             op_search <= ~shot_malformed;
-            op_insert <= shot_allocating & alloc_found & ~shot_empty;
+            op_insert <= shot_stored & ~shot_empty;
             op_piece <= 1'b0;
-            op_stored <= shot_allocating & alloc_found;
+            op_stored <= shot_stored;
         end else if (op_transfer) begin
-            op_valid <= 1'b0;
+            op_full <= 1'b0;
         end else if (op_overwritten) begin
             op_insert <= 1'b0;
         end
@@ -477,7 +502,7 @@
             op_x_far <= read_x_end[19:0] - {19'd0, read_x_end != 21'd0};
             op_y_far <= read_y_end[19:0] - {19'd0, read_y_end != 21'd0};
         end else begin
-            op_slot <= alloc_slot;
+            op_slot <= shot_slot;
             op_box <= shot_data[79:16];
             op_x_far <= shot_x_far;
             op_y_far <= shot_y_far;
@@ -500,58 +525,108 @@
     assign op_y = op_data[59:40];
 
     //--------------------------------------------------------------------------------------------------------
-    // Window writes: at most one a cycle, from the allocation of that cycle or piece 0
+    // Window writes: a store's pieces, one a cycle from their own register, and the shot of the op register
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
-            write_valid <= 1'b0;
+            piece_write_valid <= 1'b0;
         else
-            write_valid <= writing_piece0 | (alloc_enable & alloc_found);
+            piece_write_valid <= writing_piece0 | ((placing_piece1 | placing_piece2) & alloc_found);
     end
 
-    // Clock the written record only when it loads
-    wire write_clock;
+    // Clock the piece's record only when it loads
+    wire piece_write_clock;
 
-    clock_gate u_write_gate (
+    clock_gate u_piece_write_gate (
         .clk(clk),
-        .enable(store_step | shot_allocating),
+        .enable(store_step),
         .test_enable(scan_en),
-        .gated_clk(write_clock)
+        .gated_clk(piece_write_clock)
     );
 
-    always @(posedge write_clock) begin
+    always @(posedge piece_write_clock) begin
         if (placing_piece1) begin
-            write_main <= store_piece1;
-            write_side <= store_side[15:5];
+            piece_write_main <= store_piece1;
+            piece_write_side <= store_side[15:5];
         end else if (placing_piece2) begin
-            write_main <= piece2;
-            write_side <= piece_side;
-        end else if (writing_piece0) begin
-            write_main <= piece0;
-            write_side <= piece_side;
+            piece_write_main <= piece2;
+            piece_write_side <= piece_side;
+        end else begin
+            piece_write_main <= piece0;
+            piece_write_side <= piece_side;
+        end
+    end
+
+
+    // Count the cycles that a shot write loses. After four it goes ahead of the cache's reads, and a new
+    // store waits for it, so only the rest of a store already taken can still go first. The write is still
+    // asked for whenever it is ahead, since it became so by losing a cycle.
+    assign shot_write_valid = op_unwritten | shot_unwritten;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            shot_write_losses <= 2'd0;
+            shot_write_ahead <= 1'b0;
+        end else if (shot_write_valid & ~shot_write_grant) begin
+            shot_write_losses <= shot_write_losses + 2'd1;
+            if (shot_write_losses == 2'd3)
+                shot_write_ahead <= 1'b1;
         end else begin
-            write_main <= shot_data[79:16];
-            write_side <= shot_data[15:5];
+            shot_write_losses <= 2'd0;
+            shot_write_ahead <= 1'b0;
         end
     end
 
-    // Keep the slot on the free clock: it feeds the overtaking compare of the read path
+    // Ask for a shot's write from the shot register, and move the request with the shot to the op register.
+    // Only the older of the two shots asks.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            shot_unwritten <= 1'b0;
+            op_unwritten <= 1'b0;
+        end else begin
+            if (rule_valid & rule_ready)
+                shot_unwritten <= shot_allocating & alloc_found;
+            else if (shot_leaving | (shot_write_grant & ~op_unwritten))
+                shot_unwritten <= 1'b0;
+            if (shot_leaving)
+                op_unwritten <= shot_unwritten & ~shot_write_grant;
+            else if (shot_write_grant)
+                op_unwritten <= 1'b0;
+        end
+    end
+
+    // Take the slot of the write that the next cycle asks for, a piece's first. Keep it on the free clock in
+    // a register of its own: it feeds the overtaking compare of the read path and the cache's write compare.
     always @(posedge clk) begin
         if (writing_piece0)
             write_slot <= store_slot0;
-        else if (store_step | shot_allocating)
+        else if ((placing_piece1 | placing_piece2) & alloc_found)
             write_slot <= alloc_slot;
+        else if (shot_leaving ? shot_unwritten & ~shot_write_grant : op_unwritten & ~shot_write_grant)
+            write_slot <= shot_leaving ? shot_slot : op_slot;
+        else if (rule_valid & rule_ready)
+            write_slot <= alloc_slot;
+        else
+            write_slot <= shot_slot;
     end
 
+    // Write from the granted source
+    assign write_valid = piece_write_valid | shot_write_grant;
+    assign write_main = piece_write_valid ? piece_write_main : op_unwritten ? op_box : shot_data[79:16];
+    assign write_side = piece_write_valid ? piece_write_side : op_unwritten ? op_tail[15:5] : shot_data[15:5];
     assign write_data = {write_main, write_side, 5'd0};
 
     //--------------------------------------------------------------------------------------------------------
-    // Window port: writes first, then cache reads, then the read of a piece for its insertion
+    // Window port: piece writes first, then cache reads, then the shot write, then the read of a piece for
+    // its insertion. The grants use registered requests alone, so the cache's request reaches the macros
+    // through one multiplexer.
 
-    assign read_ready = ~write_valid;
+    assign read_ready = ~piece_write_valid & ~shot_write_ahead;
     assign read_issue = read_valid & read_ready;
-    assign port_enable = write_valid | fetch_issue | read_valid;
-    assign port_address = write_valid ? write_slot : (fetch_issue ? queue_first[8:0] : read_slot);
+    assign shot_write_grant = shot_write_valid & ~piece_write_valid & ~read_issue;
+    assign port_enable = piece_write_valid | shot_write_valid | read_valid | fetch_wanted;
+    assign registered_address = (piece_write_valid | shot_write_valid) ? write_slot : queue_first[8:0];
+    assign port_address = read_issue ? read_slot : registered_address;
 
     sram_single_port #(
         .WORDS(512),
