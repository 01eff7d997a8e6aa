r30: sign-off of the next stepping from a clean checkout
========================================================

The layouts of both revisions of the next stepping were built in a fresh clone with an empty build folder
and an empty home folder, on 8 threads, and signed off there. ``make signoff`` was started on the clone at
commit a79d7b6 and built every stage of all five revisions. It was stopped four times: once to run fewer
sign-off runs at a time, once because two runs started together do not fit the memory (r29, commit
21cf4ac), once because the spare stage changed (c5510ff) and once because the spare goals changed (71b5d3c).
Each time the clone was brought to the new commit, and only the stages whose inputs had changed ran again
in the same folder, the spare and metal-only stages. The stages of the three earlier revisions have the same
inputs at 71b5d3c as at a79d7b6.

There was no time left in the session for the five sign-off runs of ``make signoff``, which start 25 minutes
apart and take about 160 minutes. The scheme ran for the two new revisions alone:

.. code-block:: text

   make signoff-chains SIGNOFF_CHAINS="spare125 metal125" SIGNOFF_STAGGER=1200 \
       SIGNOFF_VIEW_STEPS="supply-feed supply-feed-faults handoff-all handoff-check-faults-all" \
       SIGNOFF_RELEASE_STEPS=help SIGNOFF_FLAGS_spare125=--record SIGNOFF_FLAGS_metal125=--record

The runs started 20 minutes apart, 7 cores each, beside the feed points and the hand-off views of all five
revisions. The routing trial and the fixed revision's cases on release 1.0 were left out; neither reads the
new layouts. Both runs wrote their figures to ``runs/signoff.csv``, which is why their record check reads
N/A.

Spare revision
--------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 923 s
           note: clock_tree: frozen.except allows 115 changes
   PASS  slack        42 of 42 items passed, 632 s
   PASS  lvs          14 of 14 items passed, 2139 s
   PASS  ir           2 of 2 items passed, 2334 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.008456 hold_slack_ns=0.076089 ... eco_touched_percent=0 spare_cells_percent=1.5402
   SIGNOFF PASS aquifer_dcf_spare125: 31 passed; not applicable: rebuilt, levels, record

Setup +0.0085 ns at slow (queue_room to slot_mark[22]) and +2.398 ns at fast; hold +0.2572 ns at slow and
+0.0761 ns at fast; shift setup +7.100 ns at slow and hold +0.076 ns at fast. Static drop 0.073% on VDD and
0.077% on VSS at the chip's feed points, 97.6 mW on the workload, coverage 99.0% of lines and 97.1% of
branches, mutants 90% and 90%. Against the fixed revision the setup margin fell from 0.0229 ns, for the
reason that run r29 gives; hold is unchanged.

Its own checks all passed:

.. code-block:: text

   check_floorplan: exempt 1725 idle spare cells, 20031 um2, from the cell area, inputs tied and outputs open
   check_floorplan: exempt 115 spare flops, clock pins tied
   check_floorplan: routed layout with a clocked spare flop caught, check_floorplan: FAIL spare flop spare_g000_flop has its clock pin on the clock net clknet_leaf_0__000503_ of pclk, not tied
   clock_check: PASS every corner
   scan: spare125: trace: exempt 115 spare flops, clock pins tied
   scan: spare125: trace: PASS 8 chains hold all 20757 functional flops
   scan: PASS spare125: 8 chains shift their pattern out unchanged after their length (24 s)

Metal-only revision
-------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 765 s
   PASS  frozen       6 of 6 items passed, 954 s
   PASS  bench        16 of 16 items passed, 2253 s
   PASS  gatesim      24 of 24 items passed, 2265 s
   PASS  lvs          14 of 14 items passed, 2334 s
   PASS  drc          3 of 3 items passed, 2553 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aquifer_dcf_metal125: 31 passed; not applicable: rebuilt, levels, record

Frozen held the base layers, clock tree, ports, pins, pin order and outline of the spare layout, and the goals
read 0 cells added, removed, resized and moved, with 49 nets whose wiring differs. Setup +0.0085 ns at slow
on the same path as the spare revision and +2.397 ns at fast; hold +0.2554 ns at slow and +0.0761 ns at fast;
shift setup +7.100 ns and hold +0.076 ns. Static drop 0.073% on VDD and 0.077% on VSS, 97.6 mW, coverage
99.0% and 97.1%, mutants 90% and 90%. The bench ran on the RTL and both netlists with REVISION in its
register run.

Its own checks all passed: the floorplan and scan rules on the routed layout with 115 spare flops exempt, the
clocked spare flop caught, the clock tree at every corner (insertion 2.251 ns, skew 0.438 ns at slow), the
scan shift through all 8 chains with 20,757 functional flops, and the four-state check. Its further steps,
every bench run on the patched RTL, the revision case on the four earlier RTLs and the register comparison
with the spare revision, were still running when this record was written, held up by the bench's first
build in the clean folder. They are not results of r30. Their last results are those of r29, on the metal
layout before the tie-high net, whose logic is the same.

Views
-----

``supply-feed`` found the feed points of all five layouts in all five configurations and caught its planted
cases, and ``handoff-all`` and ``handoff-check-faults-all`` built and checked the views of all five
revisions and caught the 11 planted views of each (413 s in all).

Not run
-------

The sign-off runs and own checks of ``aquifer_dcf``, ``aquifer_dcf_eco125`` and ``aquifer_dcf_fix125`` at
71b5d3c, the routing trial, the fixed revision's cases on release 1.0, and the metal-only revision's steps
after its own checks (see above). Their last clean runs are those of
r28. A whole ``make signoff`` of five revisions is still to be run.
