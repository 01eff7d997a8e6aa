r49: word copies and search deadlines, the base layout's margin for the raise, the hand-off budget tolerance
=============================================================================================================

Stored shots over a second stack of eight cached pieces were mostly LATE because their slots lay under three
level-7 words where level 7 held two. This record holds the simulations and trials on the RTL of commit 40984cc
and on the RTL that changed the word copies and the search deadlines (commits 1e2651c and ac71a3c), the review
of that change, the trials of the 125 MHz ECO round on the new layout, and ``make signoff`` of commit 261e9d7,
brought to 10121d1 before its sign-off chains started.

Cause of the LATE shots
-----------------------

Probes in a scratch copy of the directed bench printed each shot's age as the tree took it and as it left, the
tree's beats, and the level and age at which a search gave up. Over the second stack the beats took 2 to 5
cycles, 2.9 on average, against 3.0 for the lanes' three beats, so the shots waited in front of the tree and
reached it at ages 5 to 10 instead of 3. Their searches then gave up at level 7 at age 19 and at level 8 at
ages 19 to 21:

.. code-block:: text

   LATEAT L8 age 20 too_late 1 ... (31 times)
   LATEAT L8 age 21 too_late 1 ... (29)
   LATEAT L8 age 19 too_late 1 ... (29)
   LATEAT L7 age 19 too_late 1 ... (71)

A LATE shot skips the lanes, which let the next shots in sooner, so once some were LATE most followed.

Trials
------

Scratch variants, each built into the directed bench; LATE shots of the second stack with 20, 21 and 26 idle
cycles before its shots:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Variant
     - Second stack LATE
     - Other runs
   * - The RTL of 40984cc
     - 81, 81, 76
     -
   * - Input held while the shot at the tree's entry is older than 6, 8 or 10 cycles
     - 58 to 86
     - unchanged
   * - Own search reads to the level's last held age (19, 21, 23, 25), copies as before
     - 79, 79, 86
     - unchanged
   * - Three copies at level 7, two at levels 5 and 6
     - 0, 0, 0, and one LATE shot at the start of each run
     - 93,012 logic cells in a later synthesis, over the ceiling
   * - One copy at level 5, three at level 7
     - 0, 0, 0, and one LATE shot at the start of each run
     - 
   * - One copy at level 5, three at level 7, own reads to 19, 21, 23 and 25
     - 0, 0, 0
     - workload 42 LATE (44 before), dense_alone 174 (179)

The last variant went into the RTL as commit 1e2651c. Level 5 keeps one copy because a level-5 word covers 32
slots, and the shots of a run usually take the slots just above their pieces, under the same level-5 word.
With two copies at level 5 as well, synthesis counted 93,012 logic cells, over the ceiling of 93,000.

Review of the change
--------------------

The plan with the change was reviewed by working cases through it (``doc/design_review.rst``, rows 112 to
118). A shot at level 8 that read at age 25 had its last compare at 27 and was looked up at 29, so level 8
now ends a shot's own reads at 24 (commit ac71a3c). With the latency check of the directed bench switched on
for every run in a scratch copy, no run has a first record past 36 cycles but ``single_piece_cut``, whose
case holds ``out_ready`` low:

.. code-block:: text

   dense_alone 35, dense_cached 35, dense_cached_eight 36, store_wait 36, lane_wait 36, stored_cached 33,
   stored_cached_second_stack 30, stored_cached_offsets 33, stored_cached_spread 35,
   stored_cached_boundary 36, single_piece_cut 114 (out_ready held low, 114 on the RTL of 40984cc too)

The review's case of four pieces across a level-5 word boundary became the directed run
``stored_cached_boundary``: 103 of 108 shots LATE, against 41 on the RTL of 40984cc. The long shots that keep
the slots around the pieces taken also keep further tree nodes live, so two copies did not hold that run
either. ``stored_cached_spread`` puts eight pieces under four words at levels 7 and 8: all shots LATE on both
RTLs.

Directed runs
-------------

``make directed`` on the RTL of ac71a3c (quick build):

.. code-block:: text

   stored_cached_second_stack  over 8 pieces 0 of 108 LATE at 3.000 (20, 21 and 26 idle cycles);
                               over 5 pieces 0 LATE at 2.023, a listed miss
   stored_cached_offsets       72 runs, none LATE; 13 of 24 starts at 2.012 or 2.023 over five pieces
   stored_cached_spread        109 of 109 LATE, 3.170 cycles a shot
   stored_cached_boundary      103 of 108 LATE, 3.216 cycles a shot
   dense_alone                 171 of 200 LATE
   dense_cached_eight          5 of 300 LATE

The watchdog of ``stored_cached_offsets`` stopped it at 200,000 ns, at its 20th of 24 starts, so r48's count
of 9 slow starts was of 19 starts. The run now has 800,000 ns.

125 MHz round
-------------

On the first layout of the new RTL (without the base margin), the round started at -0.186 ns and ended at
-0.099 ns on the flow's extraction, on the path from ``u_refracture.next_count[0]`` through 60 cells to
``u_window.u_allocator.slot_mark[179]``, launched at 1.730 ns and captured at 1.581 ns. The repair stopped
because no step gained more than it cost in area:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (1637123 um^2 free, 70.9 % of the cells): further steps gained less
   than they cost (rows marked x). At this slack 1 % of the period is worth 2.9 % of area.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Round on that layout
     - Start (ns)
     - End (ns)
     - Touched
   * - As committed
     - -0.186
     - -0.099
     - 
   * - Area weight 10 and 20 a period (scratch)
     - -0.186
     - -0.085, -0.087
     - 861, 1,113
   * - Area weight 10 and 30 with more rounds (scratch)
     - -0.186
     - -0.085, -0.075
     - 861, 885
   * - Base layout repaired 0.3 ns past 120 MHz in its tree and route stages (commit 261e9d7)
     - -0.199
     - -0.004
     - 880 (0.71%)

The margin went into the flow; the repair's own settings stayed as they were.

Hand-off budget tolerance
-------------------------

Timing ``scan_out[3]`` of r48's derivative with both constraint sets shows the whole gap of 0.165 ns as the
reconvergence credit that the block's own timing gets and the hand-off timing, taken from the clock port,
does not:

.. code-block:: text

   hand-off:  0.000   7.760   clock reconvergence pessimism   ...  3.170   slack (MET)
   own:       0.165  10.225   clock reconvergence pessimism   ...  3.335   slack (MET)

The credit is the spread of the early and late derates (0.10) times the clock path that the port's register
shares with the reference register, at most the 2.7 ns insertion cap, so the check's tolerance is now 0.27 ns
(commit 10121d1).

Derivative
----------

The derivative's synthesis at 8.0 ns gave 93,237 logic cells (93,254 after the REVISION step) against 91,988 in
r48, while the same RTL at 8.333 ns gave 92,530. Its placement put the input unit's compare of a new field at
the east edge, 2.3 mm from the shot input pins on the west edge, because global placement leaves the ports out
(``place_skip_io``):

.. code-block:: text

   in_data[60] pin                      (0.36, 727.86) um
   _090986_ .. _090994_ (the compare)   (2327, 820) to (2272, 786) um
   u_input.in_ready                     (1282.56, 30.24) um
   place -1.110, clock tree -1.218, finish -0.325, last stage -0.264 ns (flow); sign-off -0.401 ns

Three trials on a scratch build, none kept:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Trial
     - Result
   * - Clock-tree and route repair 0.3 ns past 8.0 ns, as the base layout does
     - global route repair ended at -4.099 ns, stopped
   * - Global placement with the ports (``place_skip_io 0``)
     - spare stage failed: "16 spares: groups still missing after 400"
   * - A region for the input unit's registers within 250 um of the west edge, over the span of the ``in_*``
       pins (143 registers)
     - spare stage failed the same way

The spare stage adds a group near the logic cell farthest from any group, and with either placement its hole
filling found no free point near one cell and repeated it until its limit.

Sign-off
--------

``make signoff SIGNOFF_FLAGS_compact125=--record SIGNOFF_FLAGS_full=--record SIGNOFF_FLAGS_eco125=--record``
on a fresh clone of commit 261e9d7, with ``build`` a link to an empty folder. The clone was brought to commit
10121d1 (the hand-off budget tolerance) while its layouts were built, before any sign-off chain started. A
first start, on a fresh clone of commit fb0a661 brought to 4ceaf5e (the die rows of the pending list), was
stopped during the derivative's sign-off, after its 125 MHz round had ended at -0.099 ns (see 125 MHz
round).

.. code-block:: text

   signoff: views PASS in 11121 s
   signoff: compact125 FAIL in 4036 s, SIGNOFF FAIL aquifer_dcf_compact125 (not signed off): 28 passed; failed: size, slack; not applicable: lock, rebuilt, levels, record
   signoff: compact125-steps PASS in 796 s
   signoff: full PASS in 3048 s, SIGNOFF OPEN aquifer_dcf (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   signoff: full-steps PASS in 459 s
   signoff: eco125 FAIL in 2816 s, SIGNOFF FAIL aquifer_dcf_eco125 (not signed off): 28 passed; failed: slack; open: goals; not applicable: lock, rebuilt, levels, record
   signoff: eco125-steps PASS in 453 s
   signoff: make signoff took 12086 s

Excerpts of the sign-off reports (``build/signoff/<revision>/report.json``) and of the own clock checks
(``build/signoff/logs/*-steps.log``, slow corner):

.. code-block:: text

   aquifer_dcf:
     setup/func/slow_1p08V_125C  0.11785 ns (at least 0), u_cache.lane_select[13]$_DFFE_PP_/Q to u_dose.lanes[1].u_lane.box_height[11]$_DFF_P_/D
     hold/func/slow_1p08V_125C   0.27817 ns (at least 0)
     goals/die_area_um2  4.7251e+06 (at most 4.725e+06) [open]
   aquifer_dcf_eco125:
     setup/func/slow_1p08V_125C  -0.007594 ns (at least 0), u_refracture.state[2]$_DFFE_PP0P_/Q to u_window.u_allocator.slot_mark[291]$_DFF_PP0_/D; 1 of 44254 endpoints miss
     frozen/logic, clock_tree, ports, pins, outline  0 changes
     eco_touched_percent  0.885
   aquifer_dcf_compact125:
     setup/func/slow_1p08V_125C  -0.40126 ns (at least 0), in_data[60] to u_input.in_ready$_DFF_PP0_/D; 221 of 44254 endpoints miss, by 13.17 ns in all
     size/cells  93254 cells (at most 93000), buffers and ties aside

   aquifer_dcf:             clock_check: ok   slow: insertion 2.008 ns within 2.700 ns
   aquifer_dcf:             clock_check: ok   slow: skew 0.550 ns within 0.600 ns
   aquifer_dcf_eco125:      clock_check: ok   slow: insertion 2.009 ns within 2.700 ns
   aquifer_dcf_eco125:      clock_check: ok   slow: skew 0.550 ns within 0.600 ns
   aquifer_dcf_compact125:  clock_check: ok   slow: insertion 2.112 ns within 2.700 ns
   aquifer_dcf_compact125:  clock_check: ok   slow: skew 0.524 ns within 0.600 ns

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Setup slack at slow; hold slack at slow and fast
     - +0.118; +0.278, +0.077 ns
     - -0.008; +0.278, +0.075 ns
     - -0.401; +0.300, +0.078 ns
   * - Own clock checks at slow
     - insertion 2.008 ns, skew 0.550 ns
     - 2.009, 0.550
     - insertion 2.112 ns, skew 0.524 ns
   * - Cells touched by the last ECO stage
     - 
     - 880 (0.71%) by ``eco/touched.py``; 0.885% by the sign-off command's count
     - 94 port buffers
   * - Die; utilization at the floorplan and routed
     - 4,725,090 um\ :sup:`2`; 52.0%, 63.2%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 63.2%, 74.9%
   * - Logic cells
     - 92,530
     - 92,530
     - 93,254, over 93,000
   * - Workload: cycles per 1,000 shots, latency, LATE
     - 2,471, 36, 42
     - 2,471, 36, 42
     - 2,471, 36, 42
   * - Power on the workload, typical
     - 96.0 mW
     - 100.0 mW
     - 100.3 mW
   * - Coverage; mutants caught
     - 99.7%, 99.1%; 28 of 30, 18 of 20
     - 99.7%, 99.1%; 28 of 30, 18 of 20
     - 99.7%, 99.1%; 28 of 30, 18 of 20

The view chain built and checked the views of all three revisions, and every check passed, the derivative's
budgets among them with the tolerance of 0.27 ns (largest gap 0.084 ns). The routing trials of the 125 MHz
and the derivative's abstracts passed every criterion: global routing without overflow, detailed routing with
0 violations, 301 of 301 block pins reached, 0 places within spacing of the obstructions, and 0 markers in the
kit's antenna deck and its stricter copy. The view chain took 11,121 s, and ``make signoff`` ends FAIL on the
sign-off runs of the 125 MHz revision and the derivative; it took 12,086 s in all.

Not run or not met: the derivative's setup slack and cell count, the die goal of the released revisions, the
seven failing directed runs, which every configuration leaves out of its bench, and the reference model,
which has no word cache.
