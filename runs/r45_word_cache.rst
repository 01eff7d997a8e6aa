r45: split admission and word cache in the RTL
==============================================

Two faults of the mended RTL (fd1ccea) were reproduced at the ports with new directed runs. A run of split
shots passed at less than half the link's rate (``split_run``: 11.0 cycles a shot over four-piece splits and
5.5 over two-piece splits), because the admission limit counted each split for its whole way through the
pipeline. Stored shots whose neighbors were all cached were mostly LATE (``stored_cached``: 84 of 108, 106
of 108 and 109 of 109 over two, five and eight pieces, at 2.89 to 3.01 cycles a shot), because every stored
shot writes its own tree path and the words of its neighbors, off that path, cost a read cycle each at every
SRAM level.

Fixes
-----

- Commit 0bcba38: the input models the head bank's backlog (the plan, Latency bound; review row 89).
- Commit b9fe334: each SRAM level keeps copies of four words that extra reads brought in, and its write
  register serves the last widened word, so that a parent whose word is held is compared without a read
  cycle, two a cycle (the plan, Word cache; review row 92). Commit 6ff7424 cut this to two copies and one
  compare a level, for area (below). A first version widened the copies in the
  compare cycle. The review (rows 93 to 98) showed that this put them on the read-compare-forward path, so
  the copies now take the widened word a cycle later, and the write register serves it meanwhile. That also
  gave back the cycle that a widened word would otherwise wait: over two and five pieces the version that
  made such a parent wait took 2.13 and 2.09 cycles a shot, the final one 2.00.
- Commit 280194d: SHOT_COUNT counts a shot a cycle after its acceptance. At the first placement of the new
  RTL the 32-bit count's carry chain, which synthesis had fed from ``in_valid``, was the worst path (-0.150
  ns at 120 MHz). Placement of the final RTL reports +0.303 ns, on a dose checker path.

Runs on the final RTL
---------------------

``make directed`` on the RTL of commit 6ff7424:

.. code-block:: text

   split_run                   0.10 s  pass
   stored_cached               0.39 s  FAIL, a listed miss
   stored_cached_five          0.21 s  pass
   directed: 0 of 18 runs failed, 4 listed misses, 5.17 s in all

``stored_cached_five`` (two and five pieces of ``stored_cached``) fails on the RTL of fd1ccea with 84 and 106
LATE and 2.86 cycles a shot, and passes on the new RTL. ``make units`` passes all eight benches on the RTL of
6ff7424, the tree's with the bench of a77bf81, whose model keeps two held words a level. The four-copy,
two-compare version of b9fe334 gave the same directed figures as the final one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Directed figure
     - fd1ccea
     - 280194d
   * - ``split_run``, cycles a shot, four-piece and two-piece
     - 11.0, 5.5
     - 4.0, 2.0
   * - ``stored_cached``, LATE over 2, 5 and 8 pieces
     - 84, 106, 109
     - 0, 0, 67
   * - ``stored_cached``, steady cycles a shot over 2, 5 and 8 pieces
     - 2.89, 3.01, 2.94
     - 2.00, 2.00, 3.15
   * - ``dense_alone``, LATE of 200
     - 184
     - 88
   * - ``dense_cached_eight``, LATE of 300
     - 5
     - 5
   * - Synthesis: cells, flops, cell area in the floorplan (um2)
     - 90,668, 20,768, 1,981,913
     - 95,918, 21,414, 2,069,702

Over eight pieces the tree no longer holds the shots, but two candidates of each shot are earlier small shots
that share a level-8 node with a piece. The eight pieces fill the cache, so both are read from the window,
and behind the lanes' three cycles a shot the shots reach the lookup at ages 23 to 28, mostly past the last
age for a read (a scratch build with the LATE probe: 63 LATE at the window read, 48 of them too old for any
read). A lookup limit of seven or eight while the lanes take three beats gave 64 and 72 LATE in scratch
copies, since a LATE shot takes one beat and lifts the limit again. ``stored_cached`` stays a listed miss
(review row 99).

Area
----

The first ``make signoff`` of the new RTL (commit d42e478, in a fresh clone) was stopped at its floorplan:
the four-copy cache with two compares a level had added 12,615 cells and 190,022 um2 of cell area, so the
outline at the starting utilization of 52% came to 4,886,281 um2, over the die limit of 4,550,000. Cutting
the cache to two copies and one compare a level (commit 6ff7424) left the directed figures as they were and
halved the cost, but the outline at 52% is still 4,682,948 um2 (review row 100).

.. code-block:: text

   fd1ccea:  floorplan: cells 1981913 um2 as scan cells, ... utilization 51.9%
             floorplan: die 2678.40 x 1685.88 um, 4515461 um2
   d42e478:  floorplan: cells 2171935 um2 as scan cells, ... utilization 51.9%
             floorplan: die 2785.92 x 1753.92 um, 4886281 um2
   6ff7424:  floorplan: cells 2069702 um2 as scan cells, ... utilization 52.0%
             floorplan: die 2728.80 x 1716.12 um, 4682948 um2

A scratch clone of 6ff7424 with the starting utilization set to 54% gave a die of 4,536,129 um2 and went to
GDS at 120 MHz on 6 threads. Detailed routing ended with 0 violations, and the final stage reported setup
slack of +0.195 ns at slow and hold slack of +0.100 ns at fast, but global routing ended 1,066 tracks over
the adjusted capacity (183 at 52% in r41), the
tightest area at (2649.6, 1497.6) um beside the north-east SRAM stack, where the cache of levels 5 and 6
sits. The 125 MHz ECO round on that layout took setup slack from -0.121 to +0.068 ns at 8.0 ns, touching
347 cells (0.29%). The derivative's flow stopped at its floorplan, since the new cells fill 62.8% of its fixed
core outside the macros, over the 61.0% that its settings allow.

.. code-block:: text

   eco: held 27303 cells and 5184 clock nets
   timing: slow setup worst 0.068
   touched: PASS 347 cells touched, 0.29% of the base against 4.00%
   floorplan: cells 2073306 um2 as scan cells, macros 604059 um2, core 2500.80 x 1561.14 um, aspect 1.602, utilization 62.8%
   Error: floorplan.tcl, 99 floorplan: cells fill 62.8% of the core outside the macros, more than 61.0%

A second scratch clone at 54.5% with the 20 um margin of r43 (die 4,531,981 um2) ended global routing 1,130
tracks over. Its congestion report puts the worst gcells beside the north-west stack, at x 785 um and y
1,476 to 1,541 um, on nets of the level-7 and level-8 write registers, captured words and copies, so the
cache's copies add to the channel beside the tree macros that r43 found full.

No sign-off of the new RTL was run, so no layout of it is signed off, and the settings keep 52%.

The sign-off command's function check in CI on commit a44b967 (bench, coverage and mutants) passed, with the
workload at 2,476 cycles per 1,000 shots, latency 36 and 52 LATE (54 on fd1ccea). ``make bench-runs`` passes
all eleven runs on the RTL of 6ff7424 with the same workload figures.

The same CI run failed one step. Its planted equivalence fault, the netlist's first NAND made a NOR, now lay in
the dose checker's correction lane, and the disproof ran out of its budget after 744 s with no verdict
("INCONCLUSIVE (exit 2): budget-exhausted"), which the step rightly counts as a failure. Commit b472b29 plants
the fault at the first NAND with an APB address bit at an input instead, which the run disproves in 119 s.
