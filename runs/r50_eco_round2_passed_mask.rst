r50: the second 125 MHz ECO round, the passed list's candidate mask, power-up runs and the workload's start phases
==================================================================================================================

This record holds the trials of a second 125 MHz ECO round on the layout of the RTL of commit ac71a3c, the
workload run at every start phase, the simulations from random power-up contents that found the unmasked
compare of the neighbor cache's passed list and the fix of commit 577048d, the directed run of stored shots
beside their pieces, a trial on the derivative, and ``make signoff`` of commit 160ea8c.

Workload at every start phase
-----------------------------

``make workload-start-cycles`` (commit 4f3f50d) binds a probe into the block that holds ``in_valid`` low until
a chosen cycle after the release of ``rst_n``, so the bench's first shot waits, and prints the cycle of the
first acceptance. Holds 0 to 150 gave first shots at every cycle from 15 (the bench's own start at 8.333 ns)
to 151, 137 starts. The figures repeat every eight cycles of the start, the round of the expiry scan: of the
73 pairs of starts 64 cycles apart and the 129 pairs 8 cycles apart, none differs. On the RTL of ac71a3c:

.. code-block:: text

   first shot at 21: 42 LATE, 9882 cycles from the first acceptance to the last, 2471.1 cycles for 1,000 shots
   first shot at 22: 43 LATE, 9881 cycles ..., 2470.9
   first shot at 28: 42 LATE, 9883 cycles ..., 2471.4
   first shot at 35: 43 LATE, 9876 cycles ..., 2469.6
   workload: first shot at 15 to 151 cycles after the release (137 starts): 42 to 43 LATE shots in 4,000,
   2469.6 to 2471.4 cycles for 1,000 shots

The starts 22, 28, 33, 35 and 37 give 9,881, 9,883, 9,878, 9,876 and 9,882 cycles, the figures of a report
that found the interface specification's range of 22 clock periods (2,469.9 to 2,470.6) too narrow. The same
target on the RTL of commit 577048d gives the same figures at each of the 137 starts.

Power-up state
--------------

The simulator in two states can start the flops of chosen modules from random values (``--two-state=random``).
Started so, with every module random, most seeds failed on sequence numbers: a flop on a gated clock with an
asynchronous reset whose reset net starts low sees no falling edge, and its gated clock does not run during
the reset, so the simulation keeps its random value, which the chip's level-sensitive reset would clear. That
is a limit of the event-driven model alone. Of the seeds that kept their sequence numbers, one in each
simulator left shots of ``stored_cached_beside``'s run over eight pieces LATE (12 in the four-state
simulator's two-state mode, 14 in Verilator with random initial values), at the case's own timeline. Single
modules made random one at a time narrowed it to the tree (``interval_tree``, 12 LATE) and within it to its
node lists (``tree_node_list``, 12 and 11 LATE at two seeds); the eight other modules tried gave none. With the
lists' entries reset in a scratch copy no seed gave a LATE shot.
The entries past a list's count keep the nodes of an earlier shot, or any value at power-up, and the tree hands
all eight over with a mask. The neighbor cache compared the last stored shot's slot with all of them
(``incoming_last_passed``), so a stale entry that named the last shot's slot made that slot join the passed
list and push out a slot that later shots needed. Commit 577048d masks the compare with the candidate mask.

``make directed-powerup`` runs ``stored_cached`` from random contents of the flops of ``interval_tree``,
``tree_node_list``, ``tree_sram_level``, ``tree_flop_level``, ``neighbor_cache`` and ``window_manager`` at
eight seeds:

.. code-block:: text

   RTL of 51044ea (before the mask)         seeds 2 and 5 FAIL: 12 and 11 of 108 shots over eight pieces LATE
   RTL of 577048d                           all eight seeds pass

The same target on 577048d, four seeds each, on the 14 other runs of the sign-off's directed bench and on
``stored_cached_five``: all 60 runs pass. The listed misses ``stored_cached_second_stack`` and
``stored_cached_spread``, run the same way, fail as they do from the bench's own start (the lost cycle over
five pieces; LATE shots over the spread pieces).

Stored shots beside their pieces
--------------------------------

A report gave two LATE shots of a run over eight pieces (its shots 27 and 28, accepted 853 and 856 cycles after
the release of ``rst_n``) in a field with runs over two, five and eight pieces, the first pieces accepted 27,
357 and 699 cycles after the release and the first shots 80, 423 and 781. The directed run
``stored_cached_beside`` (commit 160ea8c) queues the first piece 0 to 40 cycles after the release; queued at 24
it repeats that timeline cycle for cycle, shots 27 and 28 included, and leaves no shot LATE, in both the
simulator's four states and Verilator's bench. At no start is a shot LATE; at 26 of the 41 starts the run over
five pieces takes 2.012 or 2.023 cycles a shot, the lost cycle of ``stored_cached_offsets``, so the run is a
listed miss for that alone (RTL of 577048d). With random power-up contents the case failed as above until the mask; whether
the report's two LATE shots had that cause is not shown.

125 MHz ECO round 2
-------------------

Round 1 (commit of r49) ends at -0.004 ns on the flow's extraction, on the path from ``u_refracture.state[2]``
through 58 cells to ``u_window.u_allocator.slot_mark[291]``, captured 0.130 ns earlier than launched; sign-off
read -0.0076 ns there. Weak cells stood on the path (``a22oi_1`` with a 0.337 ns slew, ``nand4_1`` 0.339 ns,
``and3_2`` 0.348 ns). Trials of a second round on round 1's layout and extraction, each on a scratch copy:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Round 2
     - Setup, flow (ns)
     - Hold, fast (ns)
     - Touched since the base
   * - Sizing and buffering, aim 0.05 ns
     - -0.001
     - +0.101
     - 919 (0.75%)
   * - The same, aim 0.10 ns
     - -0.004
     - +0.101
     - 880 (0.71%)
   * - The same without the step mode of a few cells at a time, aim 0.05 ns
     - -0.001
     - +0.101
     - 919 (0.75%)
   * - Pin swaps allowed, aim 0.05 ns
     - +0.044
     - +0.101
     - 1,201 (0.98%)
   * - Pin swaps allowed, aim 0.10 ns
     - +0.088
     - +0.101
     - 1,297 (1.05%)

The last went into the flow (commit 51044ea, and the hook's option in e4f38f7). ``signoff run
signoff/aquifer_dcf_eco125.toml --only slack,frozen,goals`` on it gave setup +0.063 ns, hold +0.074 ns, the
frozen check clean and 1.31% touched by the sign-off count; the goals the run did not measure (latency,
cycles, die) were left to the whole run.

Derivative
----------

The derivative's ECO stage with pin swaps allowed (scratch copy) ended at -0.264 ns on the flow's extraction,
as without them: the path from ``in_data[60]`` to ``u_input.in_ready`` is a ripple of 20 ``a221oi``-like
stages, 4.0 ns of gates from the input buffer at 5.45 ns, with three long wires on it, and its capture clock
arrives 0.188 ns before the mean arrival that the port budgets count from. Nothing of the derivative changed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS_compact125=--record SIGNOFF_FLAGS_full=--record SIGNOFF_FLAGS_eco125=--record`` on
a fresh clone of commit 160ea8c, which lays out the RTL of commit 577048d in all three revisions. A first start
on commit 51044ea (the RTL before the mask) was stopped in its clock-tree stage when the mask went in.

Layout, by the flow's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - 120 and 125 MHz
     - Derivative
   * - Synthesis, logic cells (buffers and ties aside)
     - 93,137 (92,530 on the RTL before the mask)
     - 93,689 at 8.0 ns
   * - Floorplan
     - core 2,718.72 x 1,701.00 um, die 4,720,953 um2, 51.9%
     - fixed core, 63.2%
   * - First global route, overflow
     - 1,269 tracks on 668 gcell edges
     - 502 tracks on 345 gcell edges
   * - Finish, setup at slow
     - +0.094 ns at 8.333 ns
     - +0.050 ns at 8.0 ns
   * - ECO
     - round 1 -0.229 to +0.058 ns, round 2 +0.103 ns, 947 cells touched (0.77%)
     - last stage +0.071 ns, 99 port buffers

Sign-off verdicts and figures (``build/signoff/<revision>/report.json``, recorded in ``runs/signoff.csv``):

.. code-block:: text

   aquifer_dcf:    FAIL  size  1 of 2 items passed
                     fail cells: 93137 cells (at most 93000), buffers and ties aside; 62000 planned
                   SIGNOFF FAIL aquifer_dcf (not signed off): 28 passed; failed: size
                   setup +0.091 ns, hold +0.303 (slow) +0.082 (fast), shift +6.708 / +0.082 ns,
                   IR 0.092% VDD 0.086% VSS, power 96.8 mW, die 4,720,953 um2
   aquifer_dcf_eco125:
                   FAIL  size  fail cells: 93137 cells (at most 93000), buffers and ties aside
                   SIGNOFF FAIL aquifer_dcf_eco125 (not signed off): 29 passed; failed: size
                   setup +0.058 ns, hold +0.303 (slow) +0.080 (fast), shift +6.712 / +0.080 ns,
                   IR 0.095% VDD 0.089% VSS, power 100.8 mW, frozen: logic, clock tree, ports,
                   pins and outline pass, 0.974% touched (25 added, 508 resized, 558 moved)
   aquifer_dcf_compact125:
                   OPEN  size  fail cells: 93689 cells (at most 93000) [open: ...]
                   FAIL  slack 42 of 43 items passed
                     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
                     aquifer_dcf_compact125:slack:setup/func/slow_1p08V_125C: remove the row
                   SIGNOFF FAIL aquifer_dcf_compact125 (not signed off): 28 passed; failed: slack; open: size
                   setup +0.036 ns, hold +0.293 (slow) +0.011 (fast), shift +7.145 / +0.082 ns,
                   IR 0.090% VDD 0.092% VSS, power 99.5 mW

Every revision: coverage 99.7% of lines and 99.1% of branches, mutants 28 of 30 and 18 of 20 (survivors 5,
7, 96 and 106, as in r49), the workload at 2,471 cycles for 1,000 shots with 42 LATE and a latency of 36, DRC
and LVS clean, the final netlists proved equal, and 75 of 66,642 compare points (76 at 125 MHz) left to
random simulation, with no difference. ``make signoff`` took 11,327 s and ends FAIL on the three verdicts.

Own checks: the clock check passes on all three (slow insertion and skew: 2.002 and 0.396 ns at 120 MHz,
the same at 125 MHz, whose clock tree is frozen, 2.277 and 0.350 ns in the derivative); the floorplan and scan checks, their planted
faults, the scan shift and the four-state checks pass. The view chain built and checked the views of all
three revisions, every planted view failed, and the routing trials passed; the view chain took 8,642 s.

The 120 MHz revision and the 125 MHz revision fail on the cell ceiling alone, by 137 cells. The mask's 16
gates moved synthesis by 607 cells; the old RTL synthesizes to 92,530 again in this environment. A trial
synthesis of the mask written with the candidates that the lookup already counts as pending
(``incoming_pending``, which also leaves out the shot's own slot, never the last shot's) gave 92,667, and a
mask applied where the join is decided gave 92,897; neither is laid out. The derivative meets setup for the
first time since r48, from a new synthesis; its run failed on the pending row of its setup slack, which was
removed after the run, and its cell count is a listed item. A trial of the derivative synthesized at
8.333 ns gave 92,013 logic cells, but its layout ended at +0.027 ns after the last stage.

Not run or not met
------------------

- The cell ceiling in all three revisions (93,137 and 93,689 logic cells against 93,000), in
  ``signoff/pending``.
- The derivative's verdict with the pending list as it now stands is run r51: ``signoff run
  signoff/aquifer_dcf_compact125.toml -j 14`` on r50's layout, in the same clone, with ``signoff/pending`` of
  commit ea6408a, gave the same figures and ``SIGNOFF OPEN aquifer_dcf_compact125 (not signed off): 30
  passed; open: size``. Its own checks were not run again; they passed in r50 on the same layout.
- The eight listed misses of ``make directed`` and the slot layouts and dense shots of the plan's Word cache
  and Search; no mend of those was tried in this run.
- The trials of this record (second ECO round variants, the derivative's pin swaps and its synthesis at
  8.333 ns, the synthesis of two other forms of the mask) ran on scratch copies and are not in the flow.
