Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and
reviewed again each time it was revised. Changes to the architecture made while the RTL was built are
reviewed the same way in the table Changes while building the RTL, the plans for the next stepping, for
the derivative in a smaller outline and for the second stepping in tables of their own, and so are the
mended pipeline, the word cache of the interval tree and its later word copies and search deadlines. Each row gives a
failing case, its severity, the fix, and the test or run that covers it with its status today. The fixed
revision of row 53 and the spare-cell, metal-only and second stepping revisions of the last tables are not
built by this tree. Their scripts and patches are kept, and they run at commit d21a9d9.

Runs of the top-level testbench are named by their ``+test`` argument (``make bench``). Their status is that
of ``make bench-runs`` with ``BENCH_QUICK=1`` on the RTL of commit 5b8d582 with three lanes and the bench of
commit 73d71fd and of the tests of commit e87a461, merged, where all eleven runs pass. Sign-off's bench, coverage
and mutant checks pass with that bench in the release run r22, where its gate-level check passes too. Model
tests are those of ``make model-test``, which passes 51 tests and fails its four listed misses as expected.
The unit benches in ``tb/unit`` run with ``make units``, and all eight of
them pass on that commit, the crossing's (``make unit-config``) among them. The tree's unit bench
``interval_tree`` now models the tree as built, with its word cache.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every shot also expires a slot. With occupancy kept in the SRAM words, each expiry needs a read and
       a write in all four tree macros, so a macro needs four port cycles a shot against the two it has.
       Four occupancy bits also cannot count 16 slots.
     - high
     - Occupancy of every node and a valid bit for each slot are flops. An expiry clears flops only. The
       macros hold bounds only, which stay wide after an expiry and are written fresh by the first
       insertion into an empty subtree.
     - ``workload`` (sign-off's goal of at most 2,500 cycles per 1,000 shots) and ``window`` (16 shots in
       one 16-slot range, then freed). Both pass, ``workload`` with 2,467 cycles per 1,000 shots (r16).
   * - 2
     - A single-port output queue needs a write and a read for each record, so plain traffic fills its port
       and a backlog never drains.
     - high
     - Records pass through a flop bypass. The queue fills only while the east link is held up, and
       ``in_ready`` stays low until it is empty again.
     - ``workload`` (latency with both readies high) and ``backpressure`` (the queue drains, nothing lost or
       reordered). Both pass, with a largest latency of 36 on ``workload`` (r16).
   * - 3
     - The number of rectangles of a cut is known about 25 cycles after acceptance. A run of shots that
       are each cut into three rectangles makes the seventh shot's first record late, and no input
       throttle can foresee it.
     - high
     - First records leave in order. Further pieces leave in idle cycles and may follow later shots' first
       records. The interface specification states this order.
     - ``cuts`` (a run of shots each cut into three rectangles, every first record within 36 cycles).
       Model test ``test_three_rectangle_run`` passes, and so does ``cuts``.
   * - 4
     - The window keeps a cut shot whole, so a later shot inside the part cut away still sums its dose and
       is cut for nothing.
     - high
     - The window entry of a cut shot is replaced by its pieces. The dose checker keeps the recent cuts
       and corrects the pairs of shots that were searched before the pieces reached the window.
     - ``cuts`` (a shot inside the part cut from the shot just ahead). Model tests
       ``test_inside_cut_part`` and ``test_inside_cut_run`` pass, and so does ``cuts``.
   * - 5
     - A shot with eight uncached neighbors needs eight reads of the single-port window and misses the
       36-cycle bound. The newest shot, the commonest neighbor, always misses a cache filled only by
       reads.
     - high
     - Every stored shot fills the cache with its own record. A shot whose neighbors all hit takes 26
       cycles in the first plan and 22 in the RTL, so misses fit. Miss reads start as soon as the shot
       reaches the cache.
     - ``neighbors`` (seven and eight uncached neighbors), which passes. The shot with seven is judged
       strictly when the case runs in free slots. The shot with eight is LATE in the model too and the bench
       accepts that (rows 22 and 32). Where the case first runs in slots left to the sweep, the search reads
       extra words and the bench accepts LATE for both shots.
   * - 6
     - A reset of one domain alone leaves the two sides of the limit crossing disagreeing, or makes the
       core take reset values while ``presetn`` is still low.
     - high
     - After either reset ends, all limits cross once. The core ignores the crossing while ``presetn`` is
       low, and ``in_ready`` stays low after ``rst_n`` until the core holds the current limits. The
       handshake is four-phase, so a reset of either side leaves both in a known state.
     - ``reset_core``, ``reset_apb`` (each reset alone in mid-traffic after an odd and an even number of
       updates, with an access in the first cycle after release), and ``make unit-config``, which passes.
       Both runs pass.
   * - 7
     - With 600 shots at one x none expires, the 513th finds no slot, and a sweep that moves only on
       accepted shots never moves again, so the link hangs.
     - high
     - The sweep follows the shot waiting at the input when nothing is in flight. A shot that finds no slot
       is checked, passed on, not stored, and reported.
     - ``window`` (600 shots at one x, every shot delivered and each overflow reported). Model test
       ``test_full_window`` passes, and so does ``window``. The bench accepts the case's probe LATE, as in
       the model.
   * - 8
     - A reset clears the flop levels but not the macros, so the first shot reads garbage bounds.
     - high
     - Occupancy in flops is cleared by reset, and bounds are read only under an occupied node.
     - Sign-off's gate simulation, which repeats the bench runs on the netlists from random and all-ones
       starts, and passes in r16.
   * - 9
     - Both reset inputs carried a maximum delay in every mode, while scan shift gives every port a 16 ns
       input delay, and ``presetn`` was in the APB row with its 9 ns budget.
     - medium
     - In ``func`` the resets have no input delay and a bound of 8.0 ns. In ``shift`` they are timed like
       ports, with recovery and removal at 40 ns. ``pclk`` and ``presetn`` stand apart from the APB bus.
     - ``signoff run --early`` in CI, and the whole sign-off run in both modes, where sdc, constrained and
       exceptions pass (r16).
   * - 10
     - The plan quoted the address-pin hold for all SRAM inputs, while A_DIN needs about 1.05 ns at the
       slow corner and 0.41 ns at the fast one.
     - low
     - Hold figures by pin in the plan, and about 420 delay cells reserved in the channels.
     - Hold slack at both corners after the clock tree and after routing. Sign-off's slack check passes in
       r16, with a worst hold slack of +0.076 ns at the fast corner.
   * - 11
     - Two 784 um macro columns and a 130 um gap need a core about 1,700 um wide, while 30,000 cells at 52%
       give 1,695 um.
     - low
     - The width is held at the macro columns and gap, the height set by utilization, and the aspect ratio
       kept between 1.55 and 1.65.
     - The floorplan check in CI, which passes. The cells are 2.9 times the estimate, so the width comes
       from the cells, and the core is 2,650.6 x 1,659.4 um with aspect 1.597 (r16).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - One tree pass a shot follows one path, so it misses neighbors in other subtrees (slots 10, 130,
       260 and 400 at y 0, 1,000, 2,000 and 3,000, and a shot 3,500 high over all four).
     - high
     - At each SRAM level the search reads the word of every live parent, and each word holds both
       children. Each extra word costs a read cycle. More than eight words at a level, or more than eight
       live level-8 nodes, gives NEIGHBORS.
     - ``neighbors`` (four old shots in far-apart slots and one tall shot) and
       ``tb/unit/interval_tree_tb.sv`` (four subtrees), whose case passes, and so does ``neighbors``. The bench
       accepts the tall shot LATE, as the model gives it, so the run does not show the four neighbors found.
   * - 13
     - Expiry by the x of the waiting shot frees a neighbor that an accepted shot still needs, and can give
       a shot's own slot away before its cut is written back.
     - high
     - The sweep is the x of the oldest shot in flight, and the waiting shot's x only when none is.
     - ``window`` (a neighbor still needed while the next shot waits far right) and
       ``tb/unit/window_manager_tb.sv`` (the sweep follows the oldest shot in flight), which passes,
       and so does ``window``.
   * - 14
     - Once a cut has rewritten a shot's window entry, a later overlap can fall in the middle of the
       remainder and leave four rectangles, and a triangle's box has area outside the triangle.
     - high
     - A shot is cut only when it is a rectangle and the remainder is one to three rectangles, each at
       least the minimum size. Otherwise it passes unchanged and is reported as OVERDOSE.
     - ``cuts`` (every cut shape and refusal, triangles, and the three-shot case with DOSE_LIMIT 100).
       Model tests ``test_four_pieces_refused`` and ``test_triangles`` pass, and so does
       ``cuts``.
   * - 15
     - Eight shots in a row, each with eight old uncached neighbors, need 64 window reads, so the last
       first records leave up to 71 cycles after acceptance.
     - high
     - Each step whose time varies gives up on a shot past its own deadline. The shot is passed on without
       a dose check and reported as LATE.
     - ``neighbors`` (eight shots in a row with eight old neighbors each, every first record within 36
       cycles). Model test ``test_eight_in_a_row`` passes, and so does
       ``neighbors``.
   * - 16
     - Finding expired slots by scanning the window in spare port cycles takes about 512 shots, so a window
       of 300 live shots needs about 550 slots and fills.
     - high
     - Each slot keeps a 10-bit right-edge tag in flops (bits 19 to 10 of its far x edge), and 32 tags are
       compared with the sweep each cycle, so every slot is looked at every 16 cycles.
     - ``window`` (expiry and slot reuse) and ``workload`` (no WINDOW_FULL). Model test
       ``test_expiry_by_column`` passes, and so do both runs. No run holds 300 live shots (the workload
       holds 118 at most, r03).
   * - 17
     - When ``presetn`` falls alone in mid-traffic, the core can see the request change before it sees the
       reset, and take cleared limits.
     - high
     - The core commits a received set only if the synchronized ``presetn`` and the request have stayed
       high for four ``clk`` cycles after the set arrived.
     - ``reset_apb`` (``presetn`` at 0.5, 4.0 and 12.0 ns after the last update) and ``make unit-config``
       (160 APB resets at random moments of a transfer, with adjustable clock phases), which passes, and so does
       ``reset_apb``.

Third review
------------

The revised plan was reviewed again, and the reference model ran the plan's own workload and directed cases
against it before the RTL was complete (r03).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A four-entry correction table locks up. After four cuts just before a pause no shot with a higher
       mark ever comes, and five cuts in a row leave the fifth waiting for an entry that only a later shot
       could free.
     - high
     - Twelve entries, which the admission limit makes enough. The RTL keeps four entries with a timeout
       instead (row 33).
     - ``cuts`` (a run of shots each cut into three rectangles), which passes with six entries (row 33).
       No run has cuts just before a pause.
   * - 19
     - A shot's candidates include its own slot, which overlaps itself at twice its dose, and slots of
       later shots whose valid bits were set before its level-8 step (148 false overdoses in the model's
       workload).
     - high
     - The tree keeps an inserted bit for each slot, set as its insertion passes level 8, and a shot's own
       slot is never its candidate.
     - ``workload`` and ``random`` against the scoreboard, and the random phases of
       ``tb/unit/interval_tree_tb.sv``, which pass. Model tests ``test_candidates_are_earlier_shots`` and ``test_later_slot_is_not_a_candidate``
       pass, and so do both runs.
   * - 20
     - Bounds that never narrow, with 4096-unit tags, keep two level-4 nodes live for a band's shots, and
       the extra reads give 2,840 cycles per 1,000 shots.
     - high
     - Tags of 1024-unit columns, so subtrees empty sooner.
     - ``workload``. The model gives 2,267 cycles per 1,000 shots in r03, and 2,360 with three lanes
       (``make model`` on commit ff0e6b4). The RTL gives 2,467 and meets the goal of 2,500 (r16).
   * - 21
     - The next shot is dose-checked before the cut's table entry exists, so it sees the whole cut shot.
     - high
     - The shot right behind a possible cut holds its pair with that shot's slot aside until the store
       answer, which writes the entry. Any other shot waits for the answer.
     - ``cuts`` (a shot inside the part cut from the shot just ahead). Model test
       ``test_inside_cut_part`` passes, and so does ``cuts``.
   * - 22
     - A miss read at age 29 leaves the first record at 37, or 38 with three lanes.
     - high
     - The last miss read starts at 28 less the most lane beats that the shot's candidates can fill, 25 to
       27 (row 41).
     - ``neighbors`` (seven and eight uncached neighbors), which passes with seven judged strictly in free
       slots. Eight is LATE by design, as in the listed misses ``test_eight_uncached_neighbors_four_lanes``
       and ``_three_lanes`` of the model, whose extra search reads leave too few cycles for eight reads.
   * - 23
     - The cut path waits for the store answer before the records go out, about four cycles more than the
       one budgeted.
     - high
     - The first record goes out at once, and the store works in the background. The RTL does this when
       the window surely has room (row 35).
     - ``cuts`` (a run of three-rectangle cuts within 36 cycles). Model test ``test_cut_leaves_at_once``
       passes. ``tree`` (chains of back-to-back cuts) and ``cuts`` pass.
   * - 24
     - At the full input rate every stall of the tree leaves the shots in front of it older, and the
       backlog never drains (1,595 of 4,000 shots over 36 cycles in the model).
     - high
     - ``in_ready`` is low while ten shots are between acceptance and the end of their lookup. Piece
       insertions enter the tree only in gaps, and ``in_ready`` is low while they wait.
     - ``workload``. The model's largest latency is 35 (r03), and model test ``test_admission_limit``
       passes. The RTL's largest is 36, and ``workload`` passes.
   * - 25
     - A slot that expires after a shot named it as a candidate can be given to a new shot before that
       shot reads it, which then reads the newer record.
     - high
     - An expired slot drains for one scan period, 16 cycles, before it can be allocated, longer than the
       13 cycles between a shot's level-8 step and its last read. The RTL holds it longer instead
       (row 34).
     - ``window`` (expiry and reuse) and ``tb/unit/window_manager_tb.sv``, which passes. Model test
       ``test_expired_slot_drains`` passes, and so does ``window``.
   * - 26
     - A cache filled by window writes holds only the shots after the one being looked up, so its
       predecessors always miss.
     - medium
     - Each stored shot installs its own record as it leaves the lookup. Window writes only update cached
       slots.
     - ``neighbors`` (eight cached neighbors). Model test ``test_predecessors_hit`` passes, and so does
       ``neighbors``, which judges the shot with eight cached neighbors strictly in free slots. The bench
       reports no hit rate, and the model's is about 6% on the workload (r03).
   * - 27
     - A miss read issued just before a cut rewrites the slot brings the whole shot back into the cache.
     - medium
     - A read of a slot written while the read is on its way returns the written record.
     - Model test ``test_read_returns_written_record``, which passes, and ``tb/unit/window_manager_tb.sv``
       (reads of a slot that is rewritten on their way), which passes.
   * - 28
     - 4096-unit tags keep every piece of the first 4,096 units stored, so a dense start fills the window.
     - medium
     - 1024-unit tags, and the expiry rule stated in the interface so that WINDOW_FULL can be checked.
     - ``window``, which passes with the bench of commit e87a461. Its scoreboard allows WINDOW_FULL only
       while 512 pieces are held by the interface's expiry rule, each for at most 32 cycles after the rule
       frees it, and the slot check of row 34 measures that hold at each slot. In release 1.0 the first
       piece of a cut can be held longer (row 53).
   * - 29
     - y_far rounded up overflows to 0 at the top of the field, so a piece there is never found.
     - medium
     - Node fields keep the top bits of their edges, with no rounding.
     - Model test ``test_top_of_field``, which passes, and ``cuts`` (shots that end at the top of the field).
       ``cuts`` passes. ``tb/unit/interval_tree_tb.sv`` has no case at the top of the field.
   * - 30
     - A correction adds pieces that found no slot, which later shots never see.
     - low
     - Table entries hold only the pieces that were stored.
     - Model test ``test_window_full_piece`` and ``tb/unit/dose_checker_tb.sv``, which both pass.
   * - 31
     - Reads of core status still answer normally for up to two ``pclk`` cycles after ``rst_n`` falls.
     - low
     - The interface states that window.
     - ``registers`` (access while ``rst_n`` is asserted) and ``make unit-config`` (reads during
       ``rst_n``), which passes, and so does ``registers``.
   * - 32
     - With three lanes, one shot with eight uncached neighbors leaves at 37 cycles.
     - medium
     - With three lanes such a shot is LATE. The first synthesis set LANES to 3 (r01, r05).
     - ``neighbors``, which accepts this shot LATE. The model gives LATE with four lanes too.

Changes while building the RTL
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The cut table has four entries. Five cuts within the 30 cycles or so that an entry lives find it
       full, and four cuts just before a pause are never retired by a later shot.
     - medium
     - The table has six entries. An entry keeps the cut shot's box, the overlap's edges, the slots and the
       stored bits (176 flops instead of 321), and the dose checker derives the pieces again, one a cycle,
       when it corrects a shot. The spaced three-rectangle run holds five entries at once. While the table is
       full, ``in_ready`` is low and a waiting cut is given up at age 32 (31 with three pieces), as before.
     - ``cuts``, which passes with no LATE shot (commit 5b8d582). No run pauses after six cuts.
   * - 34
     - An expired slot is held until the end of the epoch after the one in which it expired, an epoch
       lasting until every shot then in flight has left. On the sustained workload the hold from expiry to
       release is 16 to 60 cycles, 38 in the median, and 2,837 of 3,962 holds exceed 32, before the up to
       16 cycles that the scan takes to find the slot. The interface allows 32 cycles in all, so WINDOW_FULL
       can come while fewer than 512 pieces are stored by its rule. The figures come from a probe added to
       the bench for this count on commit 7c6e855, which the repository does not keep.
     - medium
     - A drained slot is freed two scan rounds (16 cycles) after its expiry, and the scan compares 64 tags
       a cycle, so a slot is free again at most 26 cycles after the shot that kept it in reach leaves the
       re-fracture unit.
     - ``tb/unit/window_manager_tb.sv``, which fails any slot that is not free within 32 cycles (worst seen
       26). The top bench, from commit c93f9bb, counts a freed piece as held for 32 cycles after the sweep
       passes its column, as seen at the ports, and its ``window`` run offers 60 shots right behind 512
       stored ones, 19 of which find the window full. Because the ports only show that hold up to a shot's
       acceptance, a check bound into the window manager (``tb/expiry_hold_check.sv``, from commit 2ad5e68)
       measures each slot from the cycle in which the sweep passes its piece until an allocation from any
       home slot can take it, and fails past 32 cycles. It runs in every run of ``make bench``, in Verilator
       and in the simulator. The sign-off command refuses a bind in the bench of the design's JSON, so its
       configuration runs the check as an extra bench in ``workload``, ``window`` and ``random`` with seed 2,
       which its coverage check runs. The longest hold is 26 cycles in each of the eleven runs (commit
       e87a461). The planted fault ``tests/faults/slot_held_one_round_more.patch`` holds a drained slot one
       scan round longer. It fails all eleven runs through the check, while the bench without the check
       passes all eleven with it. Sign-off's faults check sees it caught through ``make bench-runs``.
   * - 35
     - The first record of a stored cut waits for the store answer, 2 cycles more than a plain shot, or 3
       with three pieces, and the shot behind waits meanwhile. No deadline counts these cycles, so a cut
       shot whose last miss read starts at the deadline leaves at 38 or 39.
     - high
     - The records leave at hand-over when eight slot groups have a free slot and the store, the cut table
       and the deferred register are free. A cut that must wait is given up when its request misses age 32
       (31 with three pieces). Shots that cannot need the cut's entry pass the unanswered store.
     - ``workload``, ``backpressure``, ``tree``, ``random`` with seeds 1 and 2, and the reset and register
       runs, which pass (commit a48ed7e). A cut behind a store that still runs is given up once its own
       request can no longer be in time, and a shot whose corrections miss their deadline leaves as LATE in
       the same cycle.
   * - 36
     - An extra read at one SRAM level holds every operation in the tree, so a young shot's reads can hold
       an older shot until it reaches the cache too late for its own reads.
     - medium
     - An extra read is made only while every other shot in the tree is within the last age of its stage
       (17 at the entry, 19 to 25 at levels 5 to 8), so a held shot is looked up by age 28.
     - ``neighbors`` and the deadline case of the unit bench ``interval_tree``, which both pass.
   * - 37
     - The tree's output stage waited within a cycle on the cache's ready, which comes from the far side of
       the core, and a cache busy with misses stopped the tree at once.
     - medium
     - A queue of two shots between the tree and the cache.
     - Synthesis meets 8.333 ns by an estimated 0.20 ns on commit 5b8d582, its latest path running from
       the window manager to the cache. Sign-off's setup slack is +0.193 ns in r16.
   * - 38
     - A shot taken by the cache at the edge where the shot ahead installs its own record, or a read record
       arrives, counted that slot as a miss and read it into a second entry, so two entries could hold one
       slot.
     - medium
     - The record installed or arriving at that edge counts as a hit, and a window write to an entry that
       a shot holds removes that entry's slot number.
     - ``tb/unit/neighbor_cache_tb.sv`` (a write as the shot is taken, back-to-back shots), which passes, and
       every bench run against the scoreboard.
   * - 39
     - The block has 107,416 cells and 21,699 flops with three lanes (r05), 3.5 times the estimate of
       31,000 and 1.7 times the cell limit of 62,000. The expiry scanner alone has about 19,000 cells.
     - high
     - Registers that load on an enable are clocked through clock gates in every unit, in place of a load
       multiplexer on each bit, and bit 31 of the violation records, which is always 0, is kept out of
       the flops. The estimate of 31,000 cells is not met.
     - Synthesis and sign-off's size check, which passes in r16 with 84,706 logic cells from synthesis
       (89,044 with buffers and ties) and 20,757 flops, against the ceiling of 93,000.
   * - 40
     - The re-fracture unit takes a shot that may have deferred pieces only once its deferred register is
       empty, and that register passes one piece a cycle after its own first record has gone. A run of
       four-way splits thus leaves it one shot every four cycles against two at the input, and nothing
       lowers ``in_ready`` for it.
     - high
     - Two banks of three deferred pieces, each piece handed on at the edge that takes its first record,
       and ``in_ready`` low once pieces were handed on in four cycles in a row. A longer run of four-piece
       splits that all reach the unit at age 34 would still fall one cycle further behind with each shot.
     - ``cuts`` (splits), which passes with first records at most 32 cycles after acceptance and the split
       refusal met (commit a48ed7e).
   * - 41
     - The deadlines of the plan counted one cycle short. A correction issued at age 30, a miss read at 26
       before a third lane beat, and a read at 27 with four lanes each left the first record at 37.
     - high
     - A read started at age r lets the first record leave at r + 8 plus one cycle a beat, so the last read
       starts at 28 less the most beats that the shot's candidates can fill. The last correction is issued
       at 29.
     - ``workload``, ``backpressure`` and the mixed-traffic runs ``random`` with seeds 1 and 2, which pass.

Findings from verification
--------------------------

These come from the runs, the mutation check of the sign-off command, the bench cases written for its
survivors, the checks of the test mode and of the expiry hold at the slots, and the layout picture. None
changes the RTL, which is frozen. The sign-off command could not try the survivors for equivalence, because
its prover cannot model the design, so the reasoning below is not proved. Where a row cites a scratch probe, a
module was bound into a copy of the bench for that one count over the eleven runs of commit 73d71fd, and the
repository does not keep it. The mutant check of r18 catches 27 of 30 on the whole block and 18 of 20 in the
control draw.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The level-8 parent count is five bits wide, while it counts at most eight parents and the overflow
       bit, so its top bit is always 0. A fault on that bit changes nothing.
     - low
     - None. The width costs no flop.
     - Nothing can cover it, by the widths in the RTL. The mutant on this bit survives (r18).
   * - 43
     - A fault in the sixth entry of the level-7 parent list shows only in a search that reads six extra
       words at level 7, after extra reads at levels 5 and 6. By the plan's timeline such a search passes
       the last age for extra reads, so the shot is LATE with or without the fault.
     - low
     - None.
     - No bench case reaches it. A scratch probe counted 117 cycles in which the level-7 list took two
       parents at count four, where the mutant loses the sixth, and no read of that sixth entry, since
       extra reads at every macro level stopped at age 19. The mutant on this entry survives (r18). Since
       level 7 reads up to age 23 (row 112), a sixth extra read there can fall within the limit, so this
       reasoning no longer holds; no run has been made to reach that entry.
   * - 44
     - The dose checker reports as LATE a shot that reaches it with a mark below that of a cut entry that
       has timed out. The guard does act, but such a shot was looked up after the cut's pieces were in the
       window. An entry times out no sooner than 32 cycles after the store that wrote them, and a shot looked
       up at age 17 or later reaches the dose checker by about age 33. So the shot never needs the entry,
       and the guard only adds a LATE that the interface leaves to timing. The mutant that disables the guard for a shot coming in
       leaves the rule for a held shot, which flags it a cycle later.
     - low
     - None. The guard stays.
     - ``cuts`` opens with six cuts that fill the table and a shot with the first cut's own mark that
       arrives after that entry timed out, which must not be LATE, and passes. A scratch probe saw the guard
       act once, in ``reset_core`` after seven cuts close together, on a shot that stayed a second cycle,
       so the mutant gave the same LATE. No check at the ports can ask for a LATE, and the mutant survives
       (r18).
   * - 45
     - The interface specification said that ``test_mode`` opens the clock gates, while most gates open on
       ``scan_en``, and it left functional traffic with ``test_mode`` high unstated.
     - low
     - The ``scan_en`` and ``test_mode`` rows say which gates each opens. The section Test mode of the
       interface specification says what holds with ``test_mode`` high and ``scan_en`` low. Resets act at
       once on release too, ``in_ready`` stays low until the core holds the limits, which cross once, and
       an access in the first ``pclk`` cycle after ``presetn`` has no wait state. Shots are not supported,
       and after test mode the window must be cleared by ``rst_n`` or a new field. The reference model
       refuses shots in test mode.
     - ``reset_core`` asserts ``rst_n`` with ``test_mode`` high while records wait on both links, and
       checks that ``in_ready``, ``out_valid`` and ``viol_valid`` fall at once. It then releases ``rst_n``
       in test mode with a shot offered in the first cycle, which only the current aperture splits, checks
       ``in_ready`` low in the four cycles before ``test_mode`` falls, and polls STATUS until READY has
       stayed set for 1.5 us. ``reset_apb`` releases ``presetn`` in test mode with an access in the first
       ``pclk`` cycle, which must not wait, polls STATUS the same way, then starts a new field over eight
       pieces stored before test mode. Both pass in Verilator and in the simulator (commit e87a461). Model
       tests ``test_shots_refused`` and ``test_no_shots`` pass. In scratch copies each check failed on a
       planted fault: without the synchronizer bypass the access waited two cycles, with ``take_enable``
       forced in test mode ``in_ready`` rose one cycle after the release and the first shot was not split,
       a second limit send after ``presetn`` made READY fall again, and without the new field the shots
       missed their neighbors. Shots offered in test mode came out with other shots' records. The fall of
       ``test_mode`` less than two edges after a release is not tested.
   * - 46
     - LATE shots on the sustained workload. The workload gives 50 LATE shots in 4,000 (12.5 in a thousand)
       and the model 42, against the few in a thousand that the interface specification expects. The window
       reads of cache misses limit it: the lookup stage takes one shot at a time and one read a cycle
       between window writes, so the shots behind a shot with two or more misses reach lookup late. Of the
       47 shots that pass the read deadline, 29 arrive too old for any read. The search deadline gives 2
       and the correction deadline 1.
     - low
     - None, since the RTL is frozen. Each LATE shot is passed on unchanged and reported, and the rate and
       latency targets are met. The interface specification, which gave a few in a thousand as an estimate,
       now states the measured 12.5 in a thousand.
     - ``make late-causes`` at commit 73d71fd and the model's report, which count the LATE shots by step
       (r18). The model's listed miss ``test_late_rate_three_lanes`` fails as expected.
   * - 47
     - No run filled the window while a slot freed by expiry was the last free one, so a slot whose
       right-edge tag is never written, and which stays taken, went unseen (mutant on the tag of slot 387).
     - low
     - ``window`` takes one slot in each group of 64 with a shot that expires long before the 512 shots
       of its last case reach that slot.
     - ``window``, which passes. The mutant is caught (r18).
   * - 48
     - No shot needed the sixth entry of the cut table, so an entry that is never written went unseen.
       The shot right behind a cut takes the pieces from the store answer, not from the entry.
     - low
     - ``cuts`` makes six one-piece cuts in a row and, two shots behind the sixth, a shot inside its
       cut-away part.
     - ``cuts``, which passes. The mutant is caught (r18).
   * - 49
     - No stored cut of one piece reached re-fracture while the deferred pieces of two shots waited there,
       so a cut that waits for its store answer in that case, and is given up past age 32, went unseen.
     - low
     - ``cuts`` holds the east link for 30 cycles while four four-way splits and a one-piece cut are in
       flight. The cut reaches re-fracture at age 36 behind them and must not be LATE.
     - ``cuts``, which passes. The mutant is caught (r18).
   * - 50
     - A false overlap of a record read from the window shows only where it makes a ninth neighbor, since
       the lanes find the true overlap of the others. No case had eight neighbors and a read record that
       just misses the shot.
     - low
     - ``neighbors`` has eight cached neighbors and a read record whose far x edge lies 121 units left of
       the probe, with its near edge on a multiple of 256, the case that the mutated carry bit gets wrong.
     - ``neighbors``, which passes. The mutant is caught (r18).
   * - 51
     - A fault that removes the extra-cycle term ``~in_time`` of the late check at level 5. That term flags
       an op only if its age limit passed after the write slot predicted it in time. The prediction
       changes only when a shot enters the tree during the beat, which is at least two cycles younger than
       the level-5 shot. When that shot is past its limit of 17, the level-5 shot is past its limit of 19
       and was flagged in the write slot already, and level 5 gets no parent during a beat.
     - low
     - None.
     - Nothing can cover it, by this reasoning. A scratch probe counted no cycle in which the term acts.
       The mutant survives (r18).
   * - 52
     - A fault that inverts the commit in the write enable of level-3 node 6. The node is then written in
       the cycles between commits instead of at them. Commits are at least two cycles apart and the node is
       read only at a commit, so it is read with the committed bounds, at most widened by ops that were not
       stored and with its occupancy kept. Level 4 keeps exact bounds and its own occupancy, so no search
       finds a different candidate.
     - low
     - None.
     - Nothing can cover it, by this reasoning. The mutant survives all eleven runs (r18).
   * - 53
     - The first piece of a cut takes its shot's slot, but the slot keeps the right-edge tag of the whole
       shot. Where that piece is the part left of the overlap, its far x edge lies left of the shot's, and
       the slot is held until the sweep passes the shot's column. A shot from x 21,080 to 21,779, cut by a
       stored piece from 21,180 to 21,579, leaves its first piece from 21,080 to 21,179 in column 20, while
       the tag names column 21. The slot is then taken far longer than the 32 cycles after the interface's
       rule frees the piece, so WINDOW_FULL can come one slot early for each such cut.
     - low
     - The store step selects the tag value, so the first piece's write takes the tag of its own far x edge,
       and the expiry scanner's tag port gets a second write, into the shot's slot, as that piece is stored.
       No flop is needed (the plan, section Tag of the first piece). The fix is in the RTL of all three
       revisions. Parts made from the layouts of release 1.0 keep the fault, and the integration notes list
       it among the known limits.
     - The bench patch ``eco/fix125_tests.patch`` adds ``first_piece``, this cut followed by a shot every 30
       units with 10 idle cycles between them, judged by the slot check of row 34, and ``first_piece_full``,
       in which the same cut is followed by a full window and two later shots must each find a slot once the
       piece is freed, judged at the ports. In run r27 (``make fix125-shows-fault``) both failed on the RTL of
       release 1.0: ``first_piece`` left slot 50 taken at cycle 240, more than 32 cycles after the sweep
       passed column 20, and ``first_piece_full`` saw shot 513 reported WINDOW_FULL with at most 511 pieces
       held, on the RTL and on the 125 MHz netlist. On the RTL of commit 5ac01c3, which lacks the fix,
       ``random`` with seed 2 fails the slot check too, with slot 58, and on commit f129d86, with the fix, every
       run of ``make bench-runs BENCH_QUICK=1`` passes. Both cases run in the sign-off of every revision,
       ``first_piece`` with the slot check. On the RTL of commit fd1ccea both pass (``make fix125-bench-runs
       BENCH_QUICK=1 FIX125_BENCH_RUNS="first_piece first_piece_full"``), and they pass in the derivative's
       sign-off on its RTL and netlists (r35). No sign-off of ``aquifer_dcf`` or ``aquifer_dcf_eco125`` with
       them is recorded.
   * - 54
     - The README's layout picture showed signal wire over the whole core, so that cells, macros, channels
       and pins could not be told apart, and a second picture showed the placement of run r06, long
       superseded.
     - low
     - ``make routed-picture`` draws the routed layout with the SRAMs filled and named, the standard cells
       as a placement density shade, the ``clk`` and ``pclk`` trees down to their last buffers, every signal
       pin marked on its edge and signal wires left out. The placed picture and its rule were dropped.
     - ``make signoff`` redraws the picture from the routed layout. The clean-checkout run r23 drew it
       again from the layout it rebuilt, byte for byte the committed file.

Review of the next stepping
---------------------------

These findings concern the plan for spare cells and a metal-only change (the plan, section Spare cells, and
the integration notes, section Next stepping, at commit d21a9d9). Run r29 built both revisions, and runs r30
and r31 signed them off, r31 within ``make signoff`` of all five revisions at commit dc3f532.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - The fixed revision meets 8.0 ns by 0.023 ns on the path from ``queue_room`` to ``slot_mark``, and the
       plan put the densest spares over the slot allocator while it forbade any resize. About 190 tie nets of
       25 pins each must be routed, the router also moves neighbouring wires, and a 30 um detour on one net
       driven by a size-1 gate costs about 23 ps at the slow corner.
     - high
     - No spare stands within 10 um of a cell on a path with less than 0.10 ns of setup slack at 8.0 ns at the
       slow corner, 662 cells in run r29. The spare revision may take one sizing and buffering round at
       8.0 ns within 1% of the fixed layout, spares left out. The metal-only revision mends a timing miss only
       with spare buffers or wiring.
     - The sign-off of both revisions at 8.0 ns, with the worst paths by class before and after each stage,
       in the records of runs r29 and r30. With the flow's own extraction the worst setup slack at the slow
       corner was 0.015 ns before the spares, after them and after the metal-only change. Sign-off reads
       +0.0085 ns in both revisions against 0.023 ns before: a tie net couples onto one net of the
       allocator's worst path, whose cells lay outside the keep-out (r29). Both pass, so no sizing round
       was taken, and the margin is listed open.
   * - 56
     - REVISION was planned for the metal-only revision alone, so a spare revision made as silicon would read
       like release 1.0 at both 0x000 and 0x024, and software could not tell whether the first-piece fault of
       row 53 is present.
     - medium
     - The spare revision's metal layers are never made alone. The next stepping is its base layers with the
       metal-only revision's metal layers. Each REVISION bit comes from a spare tie cell of its own, and a
       tie-high joins each group, so a later metal change can set a new value. In run r29 bit 0 comes from
       the tie-high of ``spare_g104`` and bits 1 to 3 from the tie-lows of ``spare_g103``, ``spare_g105`` and
       ``spare_g083``.
     - ``revision`` reads REVISION after the start, while shots flow, while ``rst_n`` is asserted and in the
       first ``pclk`` cycle after each reset alone and both together. It also checks that a write is refused
       and that 0x028 stays unmapped. It runs as its own case and within ``registers`` in the metal-only
       revision's bench, on its RTL and netlists. ``make metal125-shows-fault`` passes only when the case
       fails on the RTL of each of the four earlier revisions with ``REVISION read after the start answered
       with apb_pslverr``, and keeps the failure lines.
   * - 57
     - The spare flop was sg13g2_sdfrbp_1, which the flow's dont-use list excludes and the
       project's scan and floorplan check fails as not the scan flop. The same check fails any flop on no
       chain, on every routed revision.
     - medium
     - The spare flop is sg13g2_sdfrbpq_1, and every spare instance name starts with ``spare_``. The check
       exempts a ``spare_*`` flop whose clock pin is tied and states the count. The plan's scan section says
       that every functional flop is on a chain.
     - The check on the spare and metal-only layouts (``make check-floorplan-spare125`` and
       ``make check-floorplan-metal125``, last run in r35 at commit 7075999). On the spare layout of run r29
       it exempts 115 spare flops with tied clock pins and finds all 20,757 functional flops on chains. The
       planted fault ``tests/cases/floorplan_spare_flop_clocked.awk`` puts one spare flop's clock pin on a
       clock net, and ``make check-floorplan-spare125-fault`` (at the same commit) passes only when the check
       fails on that finding alone. On that layout it failed with ``FAIL spare flop spare_g000_flop has its
       clock pin on the clock net clknet_leaf_0__000503_ of pclk, not tied``.
       ``make check-floorplan-compact125-faults`` plants the same fault in the derivative's routed layout and
       fails on it (r35).
   * - 58
     - The top bench expects ``apb_pslverr`` for every word above 8 and lists 0x024 as unmapped in its
       register run, so the metal-only revision would fail its own sign-off bench, and the plan named no test
       that fails on the earlier revisions.
     - medium
     - The test patch ``eco/metal125_tests.patch`` maps word 9 to REVISION, moves 0x024 from the unmapped
       words to the read-only registers and keeps 0x028 unmapped. It adds the case ``revision``, which also
       runs within ``registers``, since the bench already lists the twelve runs that it may have. The case
       runs on the RTL of the four earlier revisions, where it must fail, which takes seconds.
     - The bench of the metal-only revision on its RTL (``make metal125-bench``) and on its netlists in the
       sign-off of runs r30 and r31, whose extra bench also runs ``+test=revision``; all 14 runs of
       ``make metal125-bench-runs`` on the patched RTL, and the recorded failures of
       ``make metal125-shows-fault`` on the earlier RTL, both in r31.
   * - 59
     - Leaving out the touched-cell goal would drop the bound on ECO work from the shipping 125 MHz layout. At
       a reach of 100 um the spares alone came to 4,548 cells, 4.1% of the base.
     - low
     - The reach is about 150 um, and the spares are between 1% and 2% of the base's cells, held by a goal of
       their own, ``spare_cells_percent`` in ``signoff/aquifer_dcf_spare125.limits.toml``. Changes other than
       spares keep a touched goal of 1% from the fixed layout, and the project's count from the 120 MHz
       layout stays within 4%.
     - In run r29 the farthest logic cell outside the channels is 144.4 um from a group, and the 1,725
       spares are 1.54% of the base's 112,002 standard cells. ``eco/touched.py --leave-out spare_`` counts
       no cell touched from the fixed layout and 236 (0.21%, against 4%) from the 120 MHz layout, and the
       metal-only revision touches no cell of the spare layout. The goals of both configurations pass in the
       sign-off of runs r30 and r31.

Review of the derivative in a smaller outline
---------------------------------------------

These findings concern the plan for the derivative aquifer_dcf_compact125 (the plan, section Derivative in a
smaller outline), reviewed before its first script.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 60
     - The floorplan script sizes the core from the cell area and the utilization. With 1,970,000 um\ :sup:`2`
       of cells at 59.5% it gives a die of 4,005,324 um\ :sup:`2`, over the slot, and synthesis at 8.0 ns can
       add cells. A placement density of 0.62 lies below the placeable utilization once the halos count, and
       52% cannot hold in 4.0 mm\ :sup:`2` at all.
     - high
     - The derivative's settings fix the core at 5,210 sites by 413 rows, 2,500.80 x 1,561.14 um, in a die of
       2,520.96 x 1,583.82 um, and the floorplan script takes a fixed size only where a settings file sets
       one. The floorplan stops past 61%. The derivative's own starting utilization replaces 52%, and global
       placement runs at 0.66.
     - The floorplan stage of run r32 printed a core of 2,500.80 x 1,561.14 um, aspect 1.602, utilization
       59.6%, and a die of 3,992,747 um\ :sup:`2`. ``make check-floorplan-compact125`` passes on the placed
       layout (62.9% with repair cells, spares left out), and fails on the planted layout in the released die
       with ``FAIL die area 4492418 um2 is over 4000000 um2``. The goal ``die_area_um2`` passes at sign-off.
   * - 61
     - Synthesis folds the patched RTL's REVISION constant, so the derivative would have no tie cell for any
       bit, and a later metal-only change of REVISION would need spare gates for every bit. Equivalence
       passes either way.
     - high
     - A netlist step after synthesis, ``scripts/revision_ties.tcl``, decodes the read of word 9 once and gives
       each bit a tie cell and a multiplexer of its own. The floorplan holds the 21 ``revision_*`` cells from
       every repair, and the netlists are proved equal to the patched RTL.
     - ``make compact125-check-revision`` traces each bit of the routed layout to a tie cell of its own, and
       passes in r32. ``make compact125-check-revision-faults`` plants a folded bit, a bit tied from another
       bit's tie cell, two bits on one tie cell and a tie cell of the wrong kind, and the check fails on each.
       The step's netlist and the routed netlist are proved equal to the patched RTL (r32).
   * - 62
     - The flow repairs setup with no margin at placement, clock tree and routing and with 0.05 ns on
       extracted wires, while sign-off extracts the allocator's paths about 0.055 ns worse than the flow. The
       released design never met 8.0 ns from the flow alone.
     - medium
     - The derivative's repair keeps 0.05 ns of setup margin at placement, clock tree and global routing, and
       0.10 ns on extracted wires. A last ECO stage on the routed database, ``eco/compact125_round.tcl``, sizes
       and buffers what is left below 0.10 ns.
     - In r32 the flow ended at +0.054 ns at the slow corner, the ECO stage changed no cell, and sign-off read
       +0.092 ns. The run record gives the worst path of each class at each stage and the difference between
       flow and sign-off by path group.
   * - 63
     - The spare flop is the design's scan flop with its clock pin tied low. Placed after the scan stitch, the
       flow's constraint check stops placement and the clock tree on a register that no clock reaches.
     - medium
     - Spares go in after the scan stitch and before detailed placement, fixed in place. The constraint check
       leaves out a ``spare_*`` flop whose clock pin a tie cell holds and states the count, and stops on a
       spare flop whose clock pin anything else drives.
     - The derivative's build passes every stage in r32, with ``check: 99 spare flops left untimed, each with
       its clock pin held by a tie cell`` at placement and at the clock tree. ``make stage-check-faults`` adds
       a held spare flop, which the check counts, then moves its clock pin onto ``clk``, which stops the check
       with ``spare flop spare_fault_flop has its clock pin on net clk, not held by a tie cell``.
   * - 64
     - The supply-feed step needs one die and one strap list for every layout, and the chip feed file places a
       VDD strap at 1,641.05 um, above a die about 1,584 um high. Adding the derivative to that step fails it
       for every revision.
     - low
     - The derivative has a chip feed file of its own outline, its own generator call and feed faults of its
       own. The released revisions' feed step is unchanged.
     - ``make supply-feed-compact125`` and ``make supply-feed-compact125-faults``, and the derivative's
       sign-off with its feed points in r32.
   * - 65
     - Found in run r33, after the plan: in the smaller outline 92 of the 144 input ports drive a wire of more
       than 400 um, up to 1.3 mm and 0.27 pF, before their first gate. The timing model gives such a pin the
       wire's whole capacitance, so its input arcs drift from the routed netlist, at ``in_data[25]`` by
       0.051 ns at the slow corner, and its hold arc shows a top 50 ps that the block does not have.
     - medium
     - The derivative's last ECO stage puts a buffer just inside the core beside each input port whose
       farthest load lies beyond the flow's 400 um wire limit, and routes the changed nets again before its
       repair (``eco/compact125_ports.tcl``). The check's tolerance is unchanged. The released layouts,
       whose models lie within 0.038 ns, keep their port wires.
     - The view check failed on the derivative in r33. In r34 the stage added 92 buffers and stopped on no
       port left beyond 400 um, and ``make handoff-check HANDOFF_REVISION=aquifer_dcf_compact125`` passed with
       its largest gap 0.034 ns. ``make signoff`` built and checked the views of all six revisions in r35, at
       commit 7075999.

Review of the second stepping
-----------------------------

These findings concern the plan for the second stepping aquifer_dcf_rev2_125 (the plan at commit d21a9d9,
section Second stepping), reviewed before its first script, and those found later in its runs. Bench runs are
those of ``make rev2-bench-runs BENCH_QUICK=1`` on commit aed9489 (r38).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - A shot write has no deadline. Shot A with nine uncached candidates and extra search reads reads in
       cycles 17 to 25, a two-piece cut store writes in 26 and 27, and shot B's eight misses read in 28 to 35.
       Shot H, accepted at cycle 14, writes only at 36, age 22, and its fixed tree pass puts its first record
       past 36 cycles.
     - high
     - Once a shot write has lost the port for four cycles it goes ahead of the miss reads, so it waits at
       most seven cycles. The latency table gains that row. Counting every lost cycle, to reads or to piece
       writes, and taking no new store meanwhile keeps the bound through cut stores in a row (row 70).
     - ``wait_chain`` passes with waits of up to 7 cycles and the first record by age 28, and fails on
       ``tests/faults/rev2_no_wait_bound.patch`` with a wait of 9. The probe's largest wait on the workload
       is 5 cycles (r38).
   * - 67
     - The window manager's one write register carries both the shot write and the piece writes. A shot
       allocated in cycle c loses the port in c+1, the store is taken in c+1, and piece 1 overwrites the
       shot's record and slot, so the slot stays valid without its record.
     - medium
     - The pieces keep the released write register, and a shot is written from the shot or op register,
       which hold its record. The cache's write update and the forwarding compare follow the granted source.
     - ``store_after_loss`` passes, and fails on ``tests/faults/rev2_shared_write_register.patch`` with the
       shot's record never written; ``read_meets_write`` and ``read_waits_piece`` pass (r38).
   * - 68
     - The reference model keeps the first plan's timeline, which gave 42 LATE shots where the RTL gave 50,
       so its 2 for the new order predicts nothing about the RTL against the goal of 8.
     - medium
     - The model takes the RTL's timeline, port order and wait bound as settings, and gives r18's figures
       again before it judges the new order. Where it gives more than 8, the lookup's hand-over is part of
       the change.
     - r36: 49 LATE shots with the released order, 28 too old for a read, against 50 and 29. The new order
       alone gives 16, so the hand-over changed. The bench gives 7 on the RTL (r38), with the probe's counts
       by step.
   * - 69
     - The planned case of a shot write held behind reads for the longest that eight misses allow passes with
       the unbounded wait of row 66, and no case covers row 67.
     - medium
     - The chain case of row 66 replaces it, and the case of row 67 is added.
     - Both cases fail on their planted fault and pass on the RTL (r38).
   * - 70
     - Found in run r36 by the model: with the bound counting only the cycles lost to reads, two or more cut
       stores in a row put six or more piece writes ahead of a shot write. Ten three-rectangle cuts in a row
       keep it waiting 13 cycles, and the first record leaves at 38.
     - high
     - Every lost cycle counts, and no new store is taken while a shot write is past its bound.
     - The model's ``test_whole_wait_bound`` passes on four workloads and the cut run; the listed misses
       ``test_wait_bound_denser`` and ``test_wait_bound_cut_run`` keep the weaker count failing (r36).
   * - 71
     - Found in run r36: the new order with the released hand-over gives 16 LATE shots and 2,539 cycles per
       1,000 shots in the model, over both goals, because a waiting shot write holds the input.
     - high
     - The cache sends the next shot's first read two cycles after the last read of the shot ahead, and a
       shot takes its slot as it enters the shot register, so its write has a cycle in hand.
     - The workload run gives 7 LATE shots, 2,290 cycles per 1,000 shots and a latency of 36 (r38).
   * - 72
     - Found in run r38: the locked ``window`` run judges the dose check of a probe that the faster hand-over
       makes LATE at the search, as its neighbors take slots around three that still drain.
     - low
     - None in the design. The interface specification allows LATE there, and the bench is locked.
     - ``window`` fails on shot 711 alone; the item stands in ``signoff/pending``.
   * - 73
     - Found while the RTL was built: with ``reset_apb`` at seed 3 two shots leave 37 cycles after their
       acceptance. A shot that now reads in time is cut at its store deadline, and the shot behind it waits for
       the store's answer at the dose checker's input, which has no deadline.
     - medium
     - Open. The fix lies in the dose checker, outside the change of the port order.
     - Not in the sign-off runs, whose seeds pass (r38).
   * - 74
     - Found in run r37: global placement with ``-skip_io`` left the placer's timing and routability aims off,
       and the repair behind the clock tree placed the whole core again, which filled the tree corners and
       made most of the derivative's 894 tracks of overflow.
     - medium
     - The second stepping places with the ports, legalizes after global placement, holds the channels to
       three quarters of the density and gives the router 200 rounds. The released layouts keep their
       settings.
     - r37 on the derivative's netlist: 95 tracks at the first route. The second stepping's own layout: 273
       tracks, with detailed routing clean (r39).
   * - 75
     - Found in the second stepping's first layout: with the placer's aims on, the REVISION address gates sat
       on twelve APB input nets at the clock tree stage, and buffer_ports left those ports unbuffered, which
       sign-off's port buffer rule failed.
     - low
     - The clock tree stage lets the held cells go for that one command.
     - Sign-off's electrical check passes on the second stepping (r39).
   * - 76
     - Found in run r39: mutant 27 survives the bench, ``early_hit_candidate[15]`` inverted in the cache's early
       compare of the new hand-over, and mutant 95 of the control draw, ``write_slot == gate`` inverted in the
       expiry scanner.
     - medium
     - 95: a case whose tag write in one column must leave the tag of an earlier piece in the next column
       alone. 27 lies in the second stepping's patch, which this tree no longer builds, and stays open there.
     - ``tag_column`` passes on the design and fails on mutant 95 (``make directed`` on commit f65ed9d). A
       scratch run without the locked window run, with 90% and 85% caught (r39).

Review of the mended pipeline
-----------------------------

These findings concern the plan as changed for the mended RTL (the plan, sections Tree nodes, Search,
Transfer to the cache, Dose check and correction, Latency bound and Clocks, resets and modes), reviewed by a
reviewer who had no part in the change and got the requirements, the plan and the interface specification
alone, and those found in the runs that followed. Directed runs are those of ``make directed`` on commit
fd1ccea (r40).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 77
     - A shot held at level 7 until age 23 reads a second level-8 word in the write slot, which has no
       deadline, and reaches the lookup at 29. With seven cached neighbors on three lanes its first record
       would leave at 37 or 38.
     - high
     - A shot whose age at the hand-over to the lanes plus its beats passes 31 goes on as LATE with one empty
       beat, and a first beat that waits for the decision register has a deadline of 33.
     - ``lane_wait`` passes, the worst first record at 36 (r40).
   * - 78
     - A zero-width shot at a column start expires at its first visit, before its insertion passes level 8,
       and a cut's piece can expire while its insertion is on its way. The inserted bit is then set on a slot
       that is no longer valid, or that a later shot has taken, so an earlier shot names the later shot's slot
       and reads its record. A zero-area shot can also put its record into the cache under a slot that a new
       shot has taken.
     - high
     - The inserted bit is set only while the slot is valid. A shot of zero width or height takes no slot and
       enters neither the tree nor the cache. A piece insertion whose slot is written again after the
       piece's read-back is dropped at every stage up to level 8.
     - ``piece_slot_reuse`` fails without the drop and passes with it; ``zero_width`` covers the shots that
       take no slot (r40).
   * - 79
     - Occupancy at levels 5 to 7 could clear between an insertion's read and its pass, so a later shot would
       find the node empty and miss the insertion.
     - high
     - None needed. A set wins over a clear at the same edge, and an insertion keeps its node from its compare
       through its pending write; the plan now says so.
     - Worked cycle by cycle in the RTL; ``tree`` and ``window`` pass (r40).
   * - 80
     - The shot behind a cut shot that was not stored could be held aside waiting for a store answer that
       never comes.
     - medium
     - None needed. A shot that was not stored is not in the window, so no pair with its slot exists to hold
       aside, and a shot waiting behind an unanswered store goes on as LATE at age 29.
     - ``store_wait`` and ``suspect_pair`` pass (r40).
   * - 81
     - A core request synchronizer reset with the core could read "down" at the first look after a short
       reset, so the core would take a superseded set.
     - medium
     - None needed. The core looks only once ``presetn_seen`` is up, which refills at the same edge as the
       request synchronizer.
     - ``short_core_reset`` passes at four pulse timings (r40).
   * - 82
     - A stored shot with eight neighbors covers nine slots, which never fit under one level-7 word, so it
       reads further words and takes more than the three cycles that the plan gave.
     - medium
     - The plan and the interface specification now give the words such a shot reads, and state that each
       further word costs a cycle. Since the word cache (row 92) a word that an earlier shot read costs none.
     - Not measured by a bench run.
   * - 83
     - In stored traffic every shot writes level 8, so the level-8 write slot never serves a further read.
       Four y lanes with every shot overlapping the shot four back in its lane, all in one home group, take
       about three cycles a shot with every neighbor cached.
     - medium
     - The word cache (row 92) holds the words of the neighbors that the shots ahead read, so only the first
       shot that needs a word reads it.
     - ``stored_cached_five`` (row 92). ``dense_cached`` covers the case of shots that are not stored.
   * - 84
     - The output stage's entry into the transfer queue in the cycle of the last level-8 compare sits beside
       the tree's critical path.
     - medium
     - None in the design. The layout times it.
     - Sign-off timing of all three revisions (r41).
   * - 85
     - The plan held ``rtl/`` frozen with 20,757 flops, while the mends change it.
     - medium
     - The RTL is frozen again at the mended design, and all three revisions are laid out anew from it.
     - ``make signoff`` of r41.
   * - 86
     - Found in the directed runs: close but disjoint small shots (200 of 4 x 4 in a band 1,400 units high)
       share one or two home slots in arrival order, and the macro levels' coarse bounds make every node near
       them live.
     - high
     - Open. Exact bounds need macro words wider than 64 bits and y order needs pieces moved between slots,
       and neither fits the block's memories.
     - ``dense_alone``, a listed miss: 171 of 200 LATE at 3.11 cycles a shot (r49), 179 at 3.12 before the
       word copies of row 108 (r47), 184 at 3.19 before the word cache (r40).
   * - 87
     - Found in the directed runs: over eight pieces that the run's first shot must read from the window, the
       shots admitted behind it each need three lane beats, so a few pass the lane deadline.
     - low
     - None. The third three-beat shot behind a shot with eight uncached neighbors is let in as that shot
       enters the tree, before any of its candidates is known, so only an input of one shot every three
       cycles for all traffic would hold it (the plan, Latency bound). Lowering the lookup limit as the
       cache takes a shot with more than six candidates saved one of the five in a scratch copy.
     - ``dense_cached_eight``, a listed miss: 5 of 300 LATE (shots 516, 517, 519, 520 and 522), all at the
       start of the run (r40, and r44 on commit fc2d422).
   * - 88
     - Found in the directed runs: with the faster tree the shot ahead of a shot held aside is checked and cut
       instead of LATE, and its three-piece store answers after the held shot's correction deadline.
     - low
     - None. One store at a time and the correction deadline force the LATE, which the interface
       specification allows. ``suspect_pair`` holds a case of the same cause with a LATE shot ahead.
     - ``suspect_pair_late_ahead``, a listed miss (r40).
   * - 89
     - Found in the runs: with the split-piece admission limit a run of four-piece splits back to back passes
       at about one shot every 14 cycles, where the link would take one every four (commit eec38ff, r40).
     - medium
     - The input lets a shot in at a backlog of one or none in a model of the head bank, to which a
       four-piece split adds four and any other shot two, so a run of splits keeps to the link's rate and
       every hand-over stays within age 34 (the plan, Latency bound).
     - ``split_run``: 30 four-piece splits at 4.0 cycles a shot and 30 two-piece splits at 2.0, every first
       record within 22 cycles (``make directed`` on commit 0bcba38, against 11.0 and 5.5 on the RTL of
       fd1ccea).
   * - 90
     - Found by the sign-off command's mutant check on commit fd1ccea: survivors 6 (level 8's parent count, bit 4
       stuck at 0), 25 (entry 5 of the level-7 list, a constant bit inverted), 94 (level 5's ``in_time``
       stuck at 0 in its late test), 100 (``cut_count == 2'd1`` of the re-fracture unit's deferred banks) and
       108 (level 3's path write of node 6 inverted).
     - medium
     - 6 and 108 change nothing at the ports: the parent count never exceeds 9, and the late write of node 6
       only widens a node that no search samples in that cycle. 94 changes nothing while no shot in the
       tree is 64 cycles old. 25 changes entry 5 of the level-7 list only after a two-entry append at a
       count of four into the list of a shot that has moved on, and entry 5 is then read only by the sixth
       extra read at level 7, which falls at age 20 at the earliest, past the last extra read at age 19 of
       that RTL. Level 7 now reads up to age 23 (row 112), so for 25, which survives as mutant 7 in r49, that
       argument no longer holds, and no stimulus has been tried against the present deadlines.
       A shot that reached the tree 64 cycles late would look young again to both 25 and 94, and no
       stimulus was found that holds a shot that long ahead of level 6. 100 needs a one-piece cut handed
       over while the next bank is busy: ``single_piece_cut``.
     - 6, 25, 94 and 108 are reasoned from the RTL, not proved; for 25 a scratch probe of that search read
       the same entries and gave the same records with and without the mutant. ``single_piece_cut`` passes
       on the design and fails on mutant 100 (``make directed`` on commit 8af5785). The bars pass with 28
       of 30 and 17 of 20 caught (CI on fd1ccea).
   * - 91
     - Found in a scratch trial: a dense mix of overlapping splits and cuts offered at the full input rate
       gives more LATE shots with the mend of row 89, because the input takes split shots about 2.2 times as
       fast (375 of 400 against 294 in one seed).
     - low
     - None. The input rate is the writer's, and the interface specification lets such shots leave LATE.
       Holding split shots back again would give up the rate of row 89.
     - A scratch trial on commit 0bcba38 only, not in the bench.

Review of the word cache
------------------------

These findings concern the word cache of the interval tree and the changed search (the plan, sections Search
and Word cache), reviewed by a reviewer who had no part in the change and got the requirements and the plan
alone, and those found in the runs that followed. Directed runs are those of ``make directed`` on the RTL of
this change (r45).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 92
     - Found in the runs: 120 stored 1 x 1 shots, each over the same two, five or eight large pieces, leave
       84, 106 and 109 LATE at 2.9 to 3.0 cycles a shot, because each shot writes its own path and the words
       of its neighbors, off that path, cost a read cycle each at every SRAM level.
     - high
     - Each SRAM level keeps copies of two words that extra reads brought in, and its write register serves
       the last widened word. A parent whose word is held is compared from there in any cycle of the beat,
       with no read cycle (the plan, Word cache).
     - ``stored_cached_five`` passes: no shot LATE at 2.00 cycles a shot over two and five pieces, which fails
       on the RTL of fd1ccea with 84 and 106 LATE. Over eight pieces see row 99.
   * - 93
     - A second parent whose word the compare of the operation ahead widens in the read cycle would be compared
       from the copy before it takes the widening, so the slot of the operation ahead would be missed.
     - high
     - The RTL held back the first and the second parent alike. The second compare a cycle was then dropped
       for area (row 100), so a parent of a widening word is at the head of the list whenever it is taken.
     - Read in the RTL. The unit bench ``interval_tree`` checks every shot's candidates against its
       model in four random phases, and passes.
   * - 94
     - The children that a compare from a copy finds reach the list below a cycle later, while the operation
       ahead is still at that level, so one list would hold entries of two operations.
     - high
     - None needed. Each list keeps the parents found for the operation one level up apart from those of its
       own operation and hands them over as the beat ends. The plan now says so.
     - Read in the RTL. ``interval_tree`` and the directed runs pass.
   * - 95
     - Widening a copy in the cycle of the insertion's compare puts the copies on the read-compare-forward
       path, with four times the load of the write register.
     - medium
     - A copy takes the widened word from the write register a cycle later, and in that cycle the write
       register serves the word itself.
     - Timing of the layouts (r46).
   * - 96
     - The plan's flop count of about 1,100 leaves out the valid bits and fill pointers.
     - low
     - The plan gives the count of the two-copy cache of row 100, and synthesis counts it.
     - Synthesis (r45).
   * - 97
     - Two sentences of the plan were wrong: a compare from a copy does take the current occupancy, and in
       ``stored_cached`` the pieces' words at levels 5 and 6 lie on the path of the shots below slot 64.
     - low
     - Both corrected.
     - None needed.
   * - 98
     - Whether a beat needs an extra cycle now also depends on the compare of word numbers with the copies at
       each level, and the plan gives that path no budget.
     - low
     - The plan names the path, and the layout times it.
     - Timing of the layouts (r46). It meets 120 MHz. At 125 MHz it was the worst path before ECO round 1
       (``cached_found_two`` of level 6, -0.228 ns), and the round repaired it.
   * - 99
     - Found in the runs: over eight pieces two of each stored shot's candidates are earlier small shots that
       share a level-8 node with a piece. The eight pieces fill the cache, so both are read from the window,
       and behind the lanes' three cycles a shot the shots reach the lookup past the last age for a read.
     - medium
     - The neighbor cache passes over slots whose record ends left of the shots, and level 8 holds three
       words (the plan, Passed slots and Word cache). A lower lookup limit while the lanes take three beats
       did not help (34 to 98 LATE in scratch copies, r47).
     - ``stored_cached`` passes over two, five and eight pieces, none LATE, at 3.00 cycles a shot over eight,
       which fails on the RTL of 065aea3 with 108 of 109 LATE (r47). With the passed slots and two copies at
       level 8, 80 are LATE.
   * - 100
     - Found in the layout: the cache with four copies and two compares a level added 12,615 cells and
       190,022 um2 of cell area, so the outline at the starting utilization of 52% grew to 4,886,281 um2, over
       the die limit of 4,550,000.
     - high
     - Two copies and one compare a level, beside the write register: 5,250 cells and 87,789 um2. The outline
       at 52% is still 4,682,948 um2. A starting utilization of 54% would fit the limit, but the specification
       asks for 52%, so the floorplan keeps 52% and the die limit, set at RTL freeze for the RTL before the
       cache, stands in ``signoff/pending``. The derivative's fixed core is 62.8% full, so its floorplan cap
       rises from 61% to 64% and its placement density from 0.66 to 0.69.
     - Open for the die limit. The cut also gave up most of the cache's gain in ``dense_alone``: 179 of 200
       LATE with two copies, against 88 with four copies and two compares (r47, r45).

Review of the passed slots
--------------------------

These findings concern the passed slots of the neighbor cache and the third word at level 8 (the plan,
Passed slots and Word cache). A reviewer who had no part in the change read the requirements, the plan and
the RTL of commit 5020c6e and ran the directed runs, the bench and the cache's unit bench on it, with faults
planted in a scratch copy. The rest were found in the runs of r47.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 101
     - Found by the cache's unit bench, which offers shots in random x order: a slot passed over for one shot
       was passed over for a later shot to the left of it, which it overlaps (``seq 771 gave 1 neighbors,
       expected 2 to 2``).
     - high
     - A shot left of the shot taken before it empties the list and uses none of it.
     - The unit bench ``neighbor_cache`` passes (r47). With the check taken out every directed and bench run
       passes, so only the unit bench holds it.
   * - 102
     - A slot in the list that a new record takes would still be passed over, although the new record can
       overlap later shots.
     - high
     - A window write to a slot in the list clears it, and one to the last shot's slot clears that.
     - ``passed_slot_rewritten`` fails with the clearing of the list taken out (D reported with one neighbor
       instead of two) and passes on the design (r47). Taking out the clearing of the last shot is caught by no
       run: that slot is written again only by the shot's own first piece, which lies inside it, or after the
       sweep has passed it, when a newer stored shot is the last one.
   * - 103
     - Found in the reviewer's synthesis: the change took the derivative's netlist to 93,417 logic cells,
       over the ceiling of 93,000, and the 120 MHz netlist to 92,987.
     - high
     - The list holds two slots instead of four, which ``stored_cached`` needs, and the victim pointers of
       the word cache have the width of their copies. Synthesis of commit 40984cc counts 91,988 logic cells
       in the derivative and 92,595 at 120 MHz. The counts move by some hundreds with small
       changes of the RTL at 8.0 ns (93,169 and 93,377 for two other variants), so the margin is kept in view.
     - The size check of each sign-off configuration (r47).
   * - 104
     - Found in the layout trials: at the derivative's 63.4% the allocator's spare group went 160.9 um from its
       point at a placement density of 0.69, past the reach of 150 um.
     - medium
     - Placement density 0.67 in the derivative's settings.
     - The derivative's spare step (r47), with a logic cell at most 140.4 um from a group.
   * - 105
     - The compares of the passed slots sit in the cycle that takes a shot into lookup, on the path to the
       request of the first miss read and to ``move_certain``. A trial of the derivative ended 0.091 ns short
       there.
     - medium
     - Registers alone choose the last shot, and the take gates only the list's updates.
     - Timing of the layouts (r47): the derivative meets 125 MHz by 0.093 ns, and the 125 MHz revision's
       failing endpoints lie in the window allocator and the registers, not on these compares.
   * - 106
     - The plan's text had loose figures: the flop count of the list, the write register as a third copy at
       level 8 where it is a fourth, and the compares against write and read slots left out. The interface
       said that any piece an earlier shot read costs no read.
     - low
     - Both corrected.
     - None needed.
   * - 107
     - Found by the sign-off command's mutant check (r46, r47): survivor 106 of the control draw keeps entry 6
       of the level-7 list for the operation one level up stale when a parent compared from the word cache
       brings two children at entries 6 and 7.
     - medium
     - None needed in the RTL. A test that reaches the case was missing.
     - The unit bench ``interval_tree``, case "held pair at the sixth entry" (commit 300c34e): three held
       level-6 words and a read one, the last held pair landing as the path's compare lands. It passes on the
       design and fails with the mutant planted in a scratch copy, where the tree names slot 88 twice and
       loses slot 104. The sign-off's check runs only the block's benches, so it still counts 106 as
       surviving.

Slot layouts of cached pieces
-----------------------------

These findings come from simulation at the ports of the RTL of commit 40984cc, with the inputs given below,
and from the directed runs and trials of r48 on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 108
     - Eight pieces (1000, 100000 + 3 i, 4000, 3000, 20), then 120 small stored shots over them, and the same
       30,000 units further right. The second stack's pieces take slots 62 to 66 and 48 to 50, left free by
       the first stack's expiring shots, under three level-7 words, and level 7 holds two. Each shot reads the
       third word in an extra cycle, and 81 of its 108 shots leave LATE, against none over the first stack.
     - high
     - Level 7 holds three copies and level 5 one, and level 8's own search reads go on to age 24. Copies for
       every slot layout do not fit the cell ceiling (rows 114 and 118). Trials of a lower admission limit
       either slowed every run (2.25 cycles a shot over two pieces) or left LATE shots, and so did holding
       the input while the shot at the tree's entry was old (the plan, Word cache).
     - ``stored_cached_second_stack``: over eight pieces no shot LATE at 3.00 cycles a shot with 20, 21 and 26
       idle cycles before the shots (r49, was 81, 81 and 76 of 108 LATE in r48). The run stays a listed miss
       of ``make directed`` for its five-piece part, 2.023 cycles a shot (row 109).
   * - 109
     - Reported from simulation at the ports: the runs over two, five and eight pieces of ``stored_cached``,
       started at other cycles after the release of ``rst_n``, leave 2 of the 120 shots over eight pieces
       LATE. A small shot in a slot beside the pieces that is neither in the list of passed slots nor the last
       shot is read from the window by the shots behind it, and over eight pieces one read can make a shot
       LATE.
     - medium
     - None in this RTL. The list holds two slots (row 103).
     - ``stored_cached_offsets``, a listed miss of ``make directed``, starts the runs 1 to 24 cycles later. No
       shot leaves LATE at any of them, so the case is not reproduced there, but at 13 of the 24 starts the
       run over five pieces takes 2.012 or 2.023 cycles a shot instead of 2.0, with no window read (r49; the
       count of 9 in r48 came from a run that the bench's watchdog stopped at its 20th start). A trace at one
       such start shows two beats that took a third cycle in which no level read: a level kept it for a
       compare of the beat before, which found no live node, the lost cycle of the plan's Search (r48).
   * - 110
     - The die limit of 4,550,000 um2 was the outline at 52% of the RTL before the word cache; the RTL of r47
       needs 4,724,262 um2 at 52%.
     - medium
     - The limit of both released revisions is 4,725,000 um2, the outline at 52% of the RTL of r47. The word
       copies of row 108 take one more site column, 4,725,090 um2, so the die goal is pending again.
     - The goals check of both released revisions: met in r48, open in r49 by 90 um2.
   * - 111
     - The tree's unit bench ``interval_tree`` had no word cache in its model and failed as a listed miss.
     - low
     - Its model now holds the copies of each macro level and the write register as the tree does; the
       check that a LATE shot made a read allows a word off its path, and NEIGHBORS may come with LATE only
       when more than eight level-8 nodes were live. Every case is kept.
     - ``make units``: all eight unit benches pass, with no listed miss (r48).

Word copies and search deadlines
--------------------------------

Level 5 keeps one word copy, level 6 two and levels 7 and 8 three each, and a shot's own search reads go on
until age 19, 21 and 23 at levels 5 to 7 and 24 at level 8. The plan with this change was reviewed by working
cases through its sections Search, Word cache and Latency bound. The runs named below are those of r49 on the
RTL of commit ac71a3c, where the latency check of every directed run was also switched on in a scratch copy
of the directed bench.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 112
     - A shot at level 8 reads its path word at 17 and eight further words at 19 to 25. The compare of the
       read at 25 comes at 27, after the beat, so the shot is looked up at 29 and handed to the lanes at 31,
       too late to leave by 36.
     - medium
     - Level 8 ends a shot's own reads at 24, a cycle before its last held age, so such a shot is looked up by
       28 as a held one is.
     - The unit bench ``interval_tree``: reads up to 24 at level 8 finish and a read due at 25 makes the shot
       LATE. With the latency check switched on, no directed run has a first record past 36 cycles, but for
       ``single_piece_cut``, whose case holds ``out_ready`` low, as on the RTL before the change.
   * - 113
     - A read at levels 5 to 7 at the last age finds a parent that the level below would compare one age past
       its own limit, so the shot goes LATE after holding every shot in the tree for that read.
     - low
     - None. The level below refuses the parent, so the shot's lookup stays within the bound, and the held
       shots keep their own deadlines.
     - The unit bench case ``four subtrees at age 4`` and the latency checks of row 112.
   * - 114
     - Four pieces in slots 62 to 65 across the boundary of level-5 words 1 and 2, with the shots in slots
       from 112 up, off both words. Level 5 holds one copy, so each shot reads one of the two words in an
       extra cycle, which replaces the other in the copy.
     - medium
     - None. Two copies at level 5 with three at levels 7 and 8 counted 93,012 logic cells, over the ceiling
       of 93,000. The copies follow the common case, in which the shots take the slots just above their
       pieces.
     - ``stored_cached_boundary``, a listed miss of ``make directed``: 103 of 108 shots LATE at 3.22 cycles a
       shot, against 41 on the RTL of commit 40984cc, where two copies at level 5 did not hold the run either.
   * - 115
     - Over the second stack of ``stored_cached_second_stack``, a shot that also names an uncached small shot
       in a gap slot now reads its word at level 8 at ages 20 to 24 instead of giving up at 19. The read
       replaces one of the three copies, so the shots behind it read a word again and can pass their own
       deadlines.
     - medium
     - None. The longer search checks more shots than it loses on every run measured.
     - The sustained workload: 42 LATE in 4,000 against 44 in r48, at 2,471 cycles per 1,000 shots.
       ``dense_alone``: 171 of 200 LATE against 179. No second-stack shot LATE.
   * - 116
     - A third compare from the copies at level 7 takes a third cycle in the beat, and the plan gave a
       deadline only for extra reads, so a held shot could be held past its last age.
     - low
     - The plan's table gives both kinds of extra cycle the same deadlines; the tree asks for any extra
       cycle of the beat under them.
     - No run drives a third compare at level 7 past a deadline; the second-stack runs make third compares
       at levels 7 and 8 at every shot, with none LATE.
   * - 117
     - The plan gave 21,539 flip-flops for the derivative's netlist and r47's outline under Sizes and margins,
       figures of the RTL before the change.
     - low
     - Both figures come from r49.
     - The plan, sections REVISION tie cells and Sizes and margins.
   * - 118
     - Eight pieces in slots 48, 49, 56, 57, 64, 65, 72 and 73, left free between shots still in reach, lie
       under two level-5 words and four words at each of levels 7 and 8, off the shots' paths.
     - high
     - None. Copies for eight words at every level do not fit the cell ceiling (the plan, Word cache).
     - ``stored_cached_spread``, a listed miss of ``make directed``: all 109 shots after the first LATE at 3.17
       cycles a shot, and all 108 on the RTL of commit 40984cc.

Power-up state and the passed list
----------------------------------

These findings come from simulation at the ports of the RTL of commit ac71a3c, in the directed bench, with the
runs named in each row, and the fix was checked by the runs of r50 on the RTL of commit 577048d.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 119
     - The flops of the tree, the neighbor cache and the window manager that no reset sets start from random
       values. In ``stored_cached``, two of eight such starts leave 11 and 12 of 108 shots over eight cached
       pieces LATE, where the bench's own start leaves none. The tree hands over all eight entries of its
       level-8 list, and the neighbor cache compared the last stored shot's slot with every entry, not only
       with those under the shot's count, so a stale entry made the last shot join the passed list and push out
       a slot that later shots then read from the window.
     - medium
     - The compare with the last shot's slot takes only the candidates that the tree's mask marks (the plan,
       Passed slots).
     - ``make directed-powerup``: ``stored_cached`` from random power-up contents at eight seeds, all BENCH
       PASS; on the RTL before the fix seeds 2 and 5 fail. CI runs it.
   * - 120
     - Over two, five and eight pieces in one field, with the first piece accepted 27 cycles after the release
       of ``rst_n``, each run's shots 24 cycles after its pieces' last record and the next stack 4 cycles after
       the run, two shots of the run over eight pieces were reported LATE.
     - medium
     - Not reproduced with the bench's power-up state: no shot of any run is LATE at any of 41 starts, among
       them the case's timeline. The one way found by which the start state changes such a run is the passed
       list's compare of row 119, which is fixed; whether it was the case's cause is not shown.
     - ``stored_cached_beside``, a listed miss of ``make directed`` only for the lost cycle of row 109 over
       five pieces (2.012 or 2.023 cycles a shot at 26 of 41 starts).
