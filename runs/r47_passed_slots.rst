r47: passed slots in the neighbor cache and a third word at level 8
=====================================================================

Stored shots over eight cached pieces were mostly LATE. This run record holds the simulations that found the
cause and chose the mend, the layout trials that set the derivative's placement, and ``make signoff`` of the
mended RTL.

Cause
-----

``make directed`` on a clone of commit 065aea3 (the RTL of r46):

.. code-block:: text

   stored_cached: over 8 pieces, 108 of 109 shots LATE after shot 255 left
   stored_cached: run over 8 pieces: 2.970 cycles a shot over shots 275 to 374, 2.966 in steady state
   dense_alone: 200 small shots in a narrow band: 183 of 200 shots reported, 179 LATE
   dense_alone: dense run: 3.050 cycles a shot over shots 0 to 199, 3.118 in steady state

The documents gave 67 of 109 for ``stored_cached`` and 88 of 200 for ``dense_alone``. Both figures were
made on the RTL with four copies and two compares a level (r45), before the cut to two copies of review
row 100, and were not made again after it.

A trace of the cache and the tree levels in a scratch copy showed two causes over eight pieces:

- The pieces sat in slots 48 to 52 and 54 to 56, and the first two small shots took slots 53 and 57 beside
  them. Every later shot named both as candidates. The eight pieces filled the eight entries, so both were
  read from the window at every shot, and the lookup took five cycles a shot where the lanes take three.
- The pieces lie under level-8 words 12, 13 and 14, off the paths of the later small shots. Level 8 held
  two of them, so the third was read in an extra cycle at every shot, and as the shots aged in the tree the
  read passed its last age of 19 and the tree gave the shot up.

Trials
------

Scratch variants, each with ``stored_cached`` over eight pieces:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Variant
     - LATE of 109
     - Cycles a shot, steady
   * - RTL of 065aea3
     - 108
     - 2.966
   * - A list of slots passed over, read records only, two copies at level 8
     - 103
     - 2.966
   * - The list and the last stored shot, two copies at level 8
     - 80
     - 3.034
   * - The list and the last shot, three copies at level 8, one compare a cycle
     - 0
     - 3.000
   * - The list and the last shot, four copies at level 8, one compare a cycle
     - 0
     - 3.000
   * - The list and the last shot, four copies and two compares at level 8
     - 0
     - 3.000

Lowering the lookup limit while the lanes take three beats, with or without a flag that LATE shots leave
as it is, gave 34 to 98 LATE and rates up to 3.68 cycles a shot, and was not kept. ``dense_alone`` gives 179,
177 and 174 LATE with two, three and four copies at level 8 and one compare, 164 with four copies and two
compares at levels 7 and 8, and 88 with four copies and two compares at all four levels, the design of r45
that review row 100 cut for area. Commit 5020c6e keeps three copies at level 8 and one compare.

The cache's unit bench, which is locked, offers shots in random x order. On the first version of the list it
failed (``seq 771 gave 1 neighbors, expected 2 to 2``), since a slot passed over for one shot was passed over
for a later shot to the left of it. A shot left of the one before it now empties the list, and the bench
passes. The directed run ``passed_slot_rewritten`` fails on the RTL with the clearing by window writes taken
out (``D reported seq 13 neighbors 1 dose 40``) and passes on the design.

Synthesis of 547eb1d counts 97,416 cells and 21,563 flops, against 95,918 and 21,414 for 065aea3. The bench
gives 44 shots in 4,000 LATE and 2,469 cycles for 1,000 shots on the workload run, against 52 and 2,476.

Layout trials
-------------

The outline at 52% grows to 2,741.28 x 1,723.68 um (4,725,090 um2) on the RTL of 547eb1d. A placed layout
of it keeps the feed points of both configurations. Its TopMetal1 straps end at 1,712.56 um, inside the
planted fault ``supply_feed_strap_past_top``'s top strap at 1,710 um, so the fault passed. Its straps now
start at 315 um (commit 13b2dda), and it fails again. A trial of the 120 MHz layout on the RTL of 5020c6e ran
to GDS with no wiring faults, +0.144 ns setup and +0.057 ns hold.

The derivative's fixed core is 63.4% full. Its trials, each from synthesis to the end of its ECO stage:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Settings and RTL
     - Result
   * - Density 0.69, holes 5 um inside the reach, 5020c6e
     - spares: the allocator's group went 160.9 um from its point, a logic cell 155.5 um from a group, over
       the 150 um reach
   * - Holes 10 or 15 um inside the reach, 5020c6e
     - spares: groups still missing after 400 tries
   * - Density 0.67, 5020c6e
     - routed with no wiring faults, -0.178 ns setup after the ECO stage (``u_input.field_clear``, then
       ``u_input.in_ready`` and the cache's ``move_certain``)
   * - Density 0.68, 547eb1d
     - logic at most 144.7 um from a group; +0.119 ns setup, +0.105 ns hold, 80 cells touched
   * - Density 0.67, 547eb1d
     - logic at most 142.0 um from a group; +0.143 ns setup, +0.103 ns hold, 82 cells touched

Commit 547eb1d lets registers alone choose between the last shot and the shot leaving lookup, which took the
take of a shot off the front of the passed compares after the first 0.67 trial. The derivative keeps 0.67
(commit e13875d).

Cells
-----

The sign-off ceiling is 93,000 logic cells, counted as the plan's section on the cell count says. A review
of 5020c6e counted 92,987 at 120 MHz and 93,417 in the derivative. A first start of ``make signoff`` on
13b2dda (RTL of 547eb1d) counted 92,996 and 93,169, and was stopped after its synthesis. Synthesis of
variants of that RTL, 120 MHz and derivative:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Variant
     - 120 MHz
     - Derivative
   * - List of four, 547eb1d
     - 92,996
     - 93,169
   * - List of two, slot compares by level-8 node in the list's compares only
     - 92,534
     - 93,377
   * - List of two, slot compares by level-8 node in every compare of the cache
     - 92,733
     - 93,020
   * - List of two, victim pointers as wide as the copies need (40984cc)
     - 92,595
     - 91,988

The derivative's count moves by some hundreds with small changes of the RTL, since its synthesis at 8.0 ns
restructures the paths near its limit. Commit 40984cc keeps the list of two. A derivative trial of it places
the spares with a logic cell at most 140.4 um from a group, routes with no wiring faults and reaches +0.128 ns
setup and +0.105 ns hold at the end of the flow. Its bench workload gives 44 shots in 4,000 LATE and 2,471
cycles for 1,000 shots.

A probe in a scratch copy of 40984cc counted why the workload run's 44 LATE shots were given up: 42 at the
last age for a window read of the cache, 1 in the tree, and 1 later in the pipeline.

Sign-off
--------

``make signoff`` ran with ``--record`` for each revision on a fresh clone of commit 40984cc with an empty
build folder. Its first start filled the disk at the derivative's ECO stage, 15 minutes in, with the builds
of scratch clones beside it (``cp: error copying 'build/compact125/eco/round.odb' ... No space left on
device``). After those builds were removed, the derivative's partial database was deleted and the same
command ran again in the same folder. Each stage reran where its inputs had changed, which here was the
derivative's ECO stage, and the three sign-off chains ran whole. The derivative's synthesis counted 91,988
logic cells in both starts, and the 120 MHz one 92,595.

.. code-block:: text

   signoff: views PASS in 9600 s
   signoff: compact125 PASS in 2891 s
   signoff: compact125-steps FAIL in 580 s
   signoff: full PASS in 2753 s
   signoff: full-steps PASS in 449 s
   signoff: eco125 FAIL in 2829 s
   signoff: eco125-steps PASS in 464 s
   signoff: make signoff took 9700 s
   SIGNOFF PASS aquifer_dcf_compact125: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF OPEN aquifer_dcf (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF FAIL aquifer_dcf_eco125 (not signed off): 27 passed; failed: frozen, slack; open: goals; not applicable: lock, rebuilt, levels, record

The lock check is not applicable in a clone outside the project's own folder, so the limits were not
compared with the locked copies here. CI compares them. The second start took 9,700 s (162 minutes), and
the first had run 15 minutes. The view chain passed every step: the feed points of both outlines and their
faults, the hand-off views of all three revisions with their planted faults, and both routing trials.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - OPEN, 28 passed, the die
     - FAIL, 27 passed: slack and frozen fail, the die open
     - PASS, 30 passed
   * - Setup slack, slow; hold, fast (ns)
     - +0.100; +0.082
     - -0.058 (30 endpoints, -0.653 in all); +0.082
     - +0.093; +0.064
   * - Setup slack of the flow, slow (ns)
     - +0.109
     - -0.214 before the round, -0.027 after
     - +0.128
   * - Die (um2); utilization, floorplan and routed
     - 4,724,262; 52.0%, 63.0%
     - as 120 MHz
     - 3,992,747; 63.3%, 75.4%
   * - Global route overflow, tracks
     - 1,476
     - as 120 MHz
     - 1,435
   * - Detailed routing violations
     - 0
     - 0
     - 0
   * - Cells touched, ECO
     -
     - 1,443 (1.18%): 107 added, 528 resized, 961 moved; 1.425% by the sign-off count
     - 103 port buffers
   * - Clock insertion, skew, slow (own check, ns)
     - 2.227, 0.570
     - the 120 MHz tree, 3 buffers moved
     - 2.488, 0.733, over 0.6
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - Mutants caught, block and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Workload: cycles per 1,000 shots, latency, LATE; power, typical
     - 2,471, 36, 44; 97.6 mW
     - 2,471, 36, 44; 101.6 mW
     - 2,471, 36, 44; 101.0 mW
   * - Own checks
     - 6 of 6 passed
     - 5 of 5 passed
     - 7 of 8 passed: the clock check fails

The 125 MHz round starts from -0.214 ns and -18.503 ns in all at 8.0 ns, against -0.227 and -0.986 in r46,
so far more endpoints need repair. It touches 1,443 cells and ends with one endpoint into the dose checker
0.027 ns short in the flow's timing. Sign-off finds 30 endpoints short, the worst from
``u_refracture.state[0]`` to ``u_window.u_allocator.slot_mark[101]``. The round's legalization also moved three
clock buffers of gated clocks (``clkbuf_0__000598_`` by 0.48 um, ``clkbuf_leaf_0__000935_`` by 1.44 um and
``clkbuf_leaf_4__000563_`` by 0.48 um), which the frozen check forbids. A second round and holding every
clock buffer in place are the next steps.

The derivative's own clock check fails at the slow corner. Twelve capture flops of tree level 8,
``u_tree.u_level8.captured`` bits 17 to 26, 51 and 54, sit behind ``clkbuf_leaf_357_clk`` and its neighbor
at 2.483 to 2.488 ns. The leaf buffer, a ``sg13g2_buf_4`` at (148.3, 1,239.8) um, is fed from
``clkbuf_9_26__f_clk`` 144 um north of it, beside the level-7 SRAM, and the two take 0.74 ns from the second
one's input to the flops. Every other sink arrives by 2.355 ns. The clock tree stage itself reported a skew
of 0.337 ns, so the rest comes from the routed clock wires there.

Global routing ends 1,476 and 1,435 tracks over the adjusted capacity, against 1,034 and 1,018 in r46. On
the 120 MHz layout 733 tracks lie in the north-east tree channel and 175 in the north-west one; on the
derivative 763 lie in the north-west channel. Detailed routing ended clean on both layouts.

The survivors of the mutation checks are those of r46: 5 and 7 of the block's draw and 96 and 106 of the
control draw. The unit bench ``interval_tree_cached`` now fails on mutant 106 (commit 300c34e).

After the sign-off had ended, a scratch trial in the same folder set every cell that drives a clock net to
FIRM in the 125 MHz round's hold (``eco/common.tcl``, not committed). All 4,962 clock buffers of the base
layout then kept their places and orientations in the round's DEF. The round touched 1,453 cells and still
ended 0.027 ns short in the flow's timing, so the revision also needs a second round. Neither change is in
this tree yet, and the sign-off of the 125 MHz revision was not run on the trial.
