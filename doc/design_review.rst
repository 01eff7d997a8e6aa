Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and
again by a second reading of the plan. Each row below is a failing case that they showed, its severity, the
change made to the plan, and the test or run that covers it. Runs of the testbench are named by their
``+test`` argument, and their results are in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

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
     - ``workload`` (cycles per 1,000 shots at most 2,500 with steady expiry); ``window`` (16 shots in one
       16-slot range, then freed)
   * - 2
     - A single-port output queue needs a write and a read for each record, so plain traffic fills its port
       and a backlog never drains.
     - high
     - Records pass through a flop bypass. The queue fills only while the east link is held up, and
       ``in_ready`` stays low until it is empty again.
     - ``workload`` (latency with both readies high); ``backpressure`` (the queue drains, nothing lost or
       reordered)
   * - 3
     - The number of rectangles of a cut is known about 25 cycles after acceptance. A run of shots that
       are each cut into three rectangles makes the seventh shot's first record late, and no input
       throttle can foresee it.
     - high
     - First records leave in order. Further pieces leave in idle cycles and may follow later shots' first
       records. The interface specification states this order.
     - ``cuts`` (consecutive three-rectangle cuts, every first record within 36 cycles)
   * - 4
     - The window keeps a cut shot whole, so a later shot inside the part cut away still sums its dose and
       is cut for nothing.
     - high
     - The window entry of a cut shot is replaced by its pieces. The dose checker keeps the last four cuts
       and corrects the pairs of shots that were searched before the pieces reached the window.
     - ``cuts`` (a shot inside the part cut from the shot just ahead)
   * - 5
     - A shot with eight uncached neighbors needs eight reads of the single-port window and misses the
       36-cycle bound. The newest shot, the commonest neighbor, always misses a cache filled only by
       reads.
     - high
     - Every window write fills the cache. A shot whose neighbors all hit takes 26 cycles, so eight misses
       fit. Miss reads start as soon as the tree names the slots.
     - ``neighbors`` (one shot with eight uncached neighbors within 36 cycles)
   * - 6
     - A reset of one domain alone leaves the two sides of the limit crossing disagreeing, or makes the
       core take reset values while ``presetn`` is still low.
     - high
     - After either reset ends, all limits cross once. The core ignores the crossing while ``presetn`` is
       low, and ``in_ready`` stays low after ``rst_n`` until the core holds the current limits. The
       handshake is four-phase, so a reset of either side leaves both in a known state.
     - ``reset_core``, ``reset_apb`` (each reset alone in mid-traffic after an odd and an even number of
       updates, with an access in the first cycle after release)
   * - 7
     - 600 shots at one x: none expires, the 513th finds no slot, and a sweep that moves only on accepted
       shots never moves again, so the link hangs.
     - high
     - The sweep follows the shot waiting at the input when nothing is in flight. A shot that finds no slot
       is checked, passed on, not stored, and reported.
     - ``window`` (600 shots at one x: every shot delivered, each overflow reported)
   * - 8
     - A reset clears the flop levels but not the macros, so the first shot reads garbage bounds.
     - high
     - Occupancy in flops is cleared by reset, and bounds are read only under an occupied node.
     - Gate-level runs of every bench run from random and all-ones starts (sign-off's gate simulation)
   * - 9
     - Both reset inputs carried a maximum delay in every mode, while scan shift gives every port a 16 ns
       input delay, and ``presetn`` was in the APB row with its 9 ns budget.
     - medium
     - In ``func`` the resets have no input delay and a bound of 8.0 ns. In ``shift`` they are timed like
       ports, with recovery and removal at 40 ns. ``pclk`` and ``presetn`` stand apart from the APB bus.
     - ``signoff run --early`` in CI, and the whole run (checks sdc, constrained, exceptions) in both modes
   * - 10
     - The plan quoted the address-pin hold for all SRAM inputs, while A_DIN needs about 1.05 ns at the
       slow corner and 0.41 ns at the fast one.
     - low
     - Hold figures by pin in the plan, and about 420 delay cells reserved in the channels.
     - Hold slack at both corners after the clock tree and after routing
   * - 11
     - Two 784 um macro columns and a 130 um gap need a core about 1,700 um wide, while 30,000 cells at 52%
       give 1,695 um.
     - low
     - The width is held at the macro columns and gap, the height set by utilization, and the aspect ratio
       kept between 1.55 and 1.65.
     - The floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - One tree pass per shot reaches one node a level, so neighbors in four different subtrees (slots 10,
       130, 260 and 400 at y 0, 1,000, 2,000 and 3,000, and a shot 3,500 high) cannot all be found.
     - high
     - The search reads every live parent at each SRAM level, and each macro word holds both children of
       a node, so one read gives both. Extra words cost extra read cycles and hold the input. More than
       eight words a level, or more than eight live level-8 nodes, is reported as NEIGHBORS.
     - ``neighbors`` (four old shots far apart in y and one tall shot over all four)
   * - 13
     - Expiry by the waiting shot's x frees a neighbor that an accepted shot still needs, and can give an
       in-flight shot's own slot to the next shot before its cut is written back.
     - high
     - The sweep is the x of the oldest accepted shot that has not left the re-fracture unit, and the
       waiting shot's x only when nothing is in flight.
     - ``window`` (a neighbor that an accepted shot needs while the next shot waits far to the right)
   * - 14
     - Once a cut rewrites a shot's window entry, a later shot can overlap its remainder in the middle, so
       removing the overlap leaves four rectangles. A triangle's box exposes area outside the triangle.
     - high
     - Only a rectangle whose remainder is one to three rectangles, each at least the minimum size, is
       cut. Otherwise the shot is passed unchanged and reported as OVERDOSE.
     - ``cuts`` (the three-shot case with DOSE_LIMIT 100; a triangle overdosed)
   * - 15
     - Eight consecutive shots with eight old uncached neighbors each need 64 window reads, so later shots
       leave up to 71 cycles after acceptance.
     - high
     - Each step whose time varies gives up on a shot past its own deadline. The shot is passed on without
       a dose check and reported as LATE.
     - ``neighbors`` (eight consecutive eight-miss shots, every first record within 36 cycles)
   * - 16
     - Finding expired slots by scanning the window takes about 512 shots, so a window of 300 live shots
       needs about 550 slots and fills.
     - high
     - Each slot keeps an 8-bit right-edge tag in flops, and 32 tags are compared with the sweep each
       cycle, so every slot is looked at every 16 cycles.
     - ``workload`` (no WINDOW_FULL with about 300 live shots); ``window`` (expiry and reuse)
   * - 17
     - When ``presetn`` falls alone in mid-traffic, the core may see the request change before it sees the
       reset, and take cleared limits.
     - high
     - The core commits a received set only if the synchronized ``presetn`` and the request have stayed
       high for four ``clk`` cycles after the set arrived.
     - ``reset_apb`` at varied moments, and the crossing's unit bench with randomized clock phases

Third review
------------

The revised plan was reviewed again, and the reference model ran the plan's own workload and directed cases
against it before the RTL was complete.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The four-entry correction table locks up: after four cuts just before a pause no shot with a higher
       mark ever comes, and five cuts in a row leave the fifth waiting for an entry that only a later shot
       could free.
     - high
     - Twelve entries, which the admission limit makes enough. An entry leaves once no shot with a lower
       mark is before or in the dose checker, also with nothing in flight.
     - ``cuts`` (a run of consecutive three-rectangle cuts, and cuts just before a pause)
   * - 19
     - A shot's candidates include its own slot, which overlaps itself at twice its dose, and slots of
       later shots whose valid bits were set before its level-8 step (148 false overdoses in the model's
       workload).
     - high
     - The tree keeps an inserted bit for each slot, set as its insertion passes level 8, and a shot's own
       slot is never its candidate.
     - ``workload`` and ``random`` against the scoreboard; the tree's unit bench
   * - 20
     - Bounds that never narrow, with 4096-unit tags, keep two level-4 nodes live for a band's shots, and
       the extra reads give 2,840 cycles per 1,000 shots.
     - high
     - Tags of 1024-unit columns, so subtrees empty sooner.
     - ``workload`` (the model gives 2,360 with three lanes)
   * - 21
     - The next shot is dose-checked before the cut's table entry exists, so it sees the whole cut shot.
     - high
     - The dose checker writes the entry when it decides the cut, and the slots of further pieces when the
       window manager gives them. A shot that needs an entry without slots waits.
     - ``cuts`` (a shot inside the part cut from the shot just ahead)
   * - 22
     - A miss read at age 29 leaves the first record at 37, or 38 with three lanes.
     - high
     - The last miss read starts at 27 with four lanes and 26 with three.
     - ``neighbors`` (one shot with eight uncached neighbors)
   * - 23
     - The cut path waits for the store answer before the records go out, about four cycles more than the
       one budgeted.
     - high
     - The first record goes out at once, and the store works in the background.
     - ``cuts`` (consecutive three-rectangle cuts within 36 cycles)
   * - 24
     - At the full input rate every stall of the tree leaves the shots in front of it older, and the
       backlog never drains: 1,595 of 4,000 shots over 36 cycles in the model.
     - high
     - ``in_ready`` is low while ten shots are between acceptance and the end of their lookup. Piece
       insertions enter the tree only in gaps, and ``in_ready`` is low while they wait.
     - ``workload`` (largest latency 35 in the model)
   * - 25
     - A slot that expires after a shot named it as a candidate can be given to a new shot before that
       shot reads it, which then reads the newer record.
     - high
     - An expired slot drains for one scan period, 16 cycles, before it can be allocated, longer than the
       11 cycles between a shot's level-8 step and its last read.
     - The window manager's unit bench; ``window`` (expiry and reuse)
   * - 26
     - A cache filled by window writes holds only the shots after the one being looked up, so its
       predecessors always miss.
     - medium
     - Each stored shot installs its own record as it leaves the lookup. Window writes only update cached
       slots.
     - ``workload`` (hit rate); ``neighbors``
   * - 27
     - A miss read issued just before a cut rewrites the slot brings the whole shot back into the cache.
     - medium
     - A read of a slot written while the read is on its way returns the written record.
     - The window manager's unit bench
   * - 28
     - 4096-unit tags keep every piece of the first 4,096 units stored, so a dense start fills the window.
     - medium
     - 1024-unit tags, and the expiry rule stated in the interface so that WINDOW_FULL can be checked.
     - ``window``
   * - 29
     - y_far rounded up overflows to 0 at the top of the field, so a piece there is never found.
     - medium
     - Node fields keep the top bits of their edges, with no rounding.
     - The tree's unit bench (a piece at the top of the field)
   * - 30
     - A correction adds pieces that found no slot, which later shots never see.
     - low
     - Table entries hold only the pieces that were stored.
     - The dose checker's unit bench
   * - 31
     - Reads of core status still answer normally for up to two ``pclk`` cycles after ``rst_n`` falls.
     - low
     - The interface states that window.
     - ``registers``
   * - 32
     - With three lanes, one shot with eight uncached neighbors leaves at 37 cycles.
     - medium
     - With three lanes such a shot is LATE; with four it leaves at 36. LANES is chosen with this in view.
     - ``neighbors``
