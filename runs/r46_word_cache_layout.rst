r46: make signoff of the word cache RTL from a clean checkout
=============================================================

``make signoff`` ran with ``--record`` for each revision on a fresh clone of commit 55981d6 with an empty
build folder. Its RTL is that of 6ff7424 (r45): the split admission by the head bank's backlog, the word
cache in the tree and SHOT_COUNT a cycle after acceptance. All three layouts were rebuilt from synthesis.

Outline
-------

The word cache adds 5,250 cells and 21,414 flops against 20,768, so the floorplan at the specification's
52% starting utilization gives a die the limit does not hold:

.. code-block:: text

   floorplan: cells 2069702 um2 as scan cells, macros 604059 um2, core 2708.64 x 1693.44 um, aspect 1.599, utilization 52.0%
   floorplan: die 2728.80 x 1716.12 um, 4682948 um2

The die limit of 4,550,000 um2 was set at RTL freeze as the outline at 52% of the RTL before the cache. A
starting utilization of 54% fits it (r45), but the specification asks for 52%, so the floorplan keeps 52% and
the limit stands in ``signoff/pending`` for the 120 and 125 MHz configurations (commit 55981d6).

The derivative's slot fixes its core, which the cache fills to 62.8%, over the 61% at which its floorplan
stopped. A trial in a scratch clone at a cap of 64% first failed at the spare step, since legalization among
the denser cells moved a spare up to 138.7 um from its point and left one logic cell 150.7 um from its group,
over the 150 um reach. Filling holes to 20 um inside the reach then needed 2.61% spares, over the 2%
allowed; 5 um inside gave 1.52%, with the farthest logic cell 144.3 um from a group. Placement density went
from 0.66 to 0.69, a few points above the new utilization as before. The trial routed with no violations,
and its final DEF is byte for byte that of r46.

Feed points
-----------

The view chain's ``supply-feed`` step failed: the 120 and 125 MHz configurations held the feed points of the
smaller outline, 315 of the 324 VDD and 280 of the 288 VSS crossings of the new layout, and the planted fault
``supply_feed_strap_past_top`` passed, since its VSS straps now ended inside the taller TopMetal1 straps.

.. code-block:: text

   supply_feed: FAIL signoff/aquifer_dcf.toml holds other feed points than build/feed/feed_points.toml: replace its list under [power] with that file
   supply_feed: supply_feed_strap_past_top passed

Commit 7f4ef31 copies the generated list into both configurations and moves the fault's straps up to end at
y = 1,710 um, past the straps' top at 1,705.00 um. ``make supply-feed`` and ``supply-feed-faults`` then
passed on the layouts of r46. The 125 MHz configuration got the new list before its run started. The 120 MHz
run had already ended on the old list, and ran again with the new one. The drop was the same with both
lists, 0.067% on VDD and 0.074% on VSS.

A first run of the 125 MHz configuration was killed by the kernel at 1,433 s, after its timing checks had
passed, while the second 120 MHz run and the derivative's antenna decks of the routing trial ran beside it.
Each sign-off process held about 10.5 GB. It ran again alone after the 120 MHz run had ended.

Results
-------

``make signoff`` took 11,922 s (199 minutes), builds included. Its own summary, before the runs that
followed the feed point fix:

.. code-block:: text

   signoff: views FAIL in 10854 s
   signoff: compact125 PASS in 3381 s, SIGNOFF PASS aquifer_dcf_compact125: 30 passed; not applicable: lock, rebuilt, levels, record
   signoff: full PASS in 3258 s, SIGNOFF OPEN aquifer_dcf (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   signoff: eco125 FAIL in 1433 s

The verdicts of the three configurations, the 120 and 125 MHz ones from the runs with the new feed points:

.. code-block:: text

   SIGNOFF PASS aquifer_dcf_compact125: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF OPEN aquifer_dcf (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN aquifer_dcf_eco125 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, record

The lock check is not applicable in a clone outside the project's own folder, so the limits were not
compared with the locked copies here. CI compares them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - OPEN, 28 passed, the die
     - OPEN, 29 passed, the die
     - PASS, 30 passed
   * - Setup slack, slow; hold, fast (ns)
     - +0.131; +0.077
     - +0.058; +0.077
     - +0.001; +0.084
   * - Setup slack of the flow, slow (ns)
     - +0.096
     - -0.227 before the round, +0.026 after
     - +0.030
   * - Die (um2); utilization, floorplan and routed
     - 4,682,948; 52.0%, 63.0%
     - as 120 MHz
     - 3,992,747; 62.8%, 75.0%
   * - Global route overflow, tracks
     - 1,034
     - as 120 MHz
     - 1,018
   * - Detailed routing violations
     - 0
     - 0
     - 0
   * - Cells touched, ECO
     -
     - 193 (0.16%): 109 resized, 108 moved; 0.194% by the sign-off count
     - 108 port buffers
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Mutants caught, block and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Workload: cycles per 1,000 shots, latency, LATE; power, typical
     - 2,476, 36, 52; 95.4 mW
     - 2,476, 36, 52; 99.3 mW
     - 2,476, 36, 52; 99.6 mW
   * - Own checks
     - 6 of 6 passed
     - 5 of 5 passed
     - 8 of 8 passed

Against r41, on the RTL before the cache, setup slack at 120 MHz fell from +0.198 to +0.131 ns and the
derivative's from +0.129 to +0.001 ns. The derivative's last ECO stage found 104 endpoints below its 0.10 ns
margin, most on the window allocator's slot marks, and its repair could not raise them, so it kept only the
108 port buffers. At the start of the 125 MHz round the worst endpoint was in the level-6 word cache
(``cached_found_two``, -0.228 ns), the beat-control path of review row 98, which the round repaired.

Global routing ends 1,034 and 1,018 tracks over the adjusted capacity, against 183 and 100 in r41. On the
120 MHz layout 525 tracks lie in the north-east tree channel and 273 in the north-west one, where the macro
levels' write, capture and copy nets run. Detailed routing ended clean on both layouts.

The view chain passed its other steps: the derivative's feed points and their faults, the hand-off views of
the three revisions with their planted faults (1,606 s), and both routing trials with 0 markers in both
antenna decks.

Four mutants survive in all three runs, all in the tree: 5 (``parent_count[4]`` of level 8 stuck at 0), 7 (a
constant bit of the level-7 list's ``current_count`` compare), 96 (``~in_time`` of level 5 stuck at 0) and
106 (the level-7 list's compare for the second child of a cached parent). The first three make the changes
of the survivors 6, 25 and 94 of r41 (review row 90). Mutant 106 is new with the word cache, and no test was
written for it in this run.

Not run here
------------

``make eco-floors`` is not part of ``make signoff``, so the floors of the 125 MHz classes are still those of
r41. The directed bench (``make directed``) ran on the same RTL in r45, not here.
