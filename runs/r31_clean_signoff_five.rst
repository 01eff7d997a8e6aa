r31: make signoff of five revisions from a clean checkout, release 1.2
======================================================================

``make signoff`` ran on a fresh clone of commit dc3f532 with an empty build folder and an empty home folder.
It rebuilt every stage of all five revisions, 120 MHz, 125 MHz, fixed, spare and metal-only, in 753 s, and
then ran the whole sign-off of the five configurations, two runs at a time on 7 cores each, each run followed
by the project's own checks and the revision's further steps. Beside them it checked the feed points of all
five layouts, built and checked the hand-off views of all five revisions with their planted faults, ran the
routing trial of the 125 MHz abstract, and ran the fixed revision's cases on release 1.0. Every step passed.
The run took 198 minutes (11,906 s), builds included.

An earlier start of the same target, on commit 42a0e5f, was stopped after 71 minutes: two sign-off runs and
the view and release chains beside them had reached 46 GB of the machine's 47 at about 52 minutes, and the
kernel had killed the spare revision's run in its last phase (its checks up to the mutants had passed). Commit
dc3f532 lets the view and release chains take one of the two slots while either of them runs, and starts a run
only while 24 GB are available. In r31 the spare revision's run started beside those two chains alone; the
metal-only revision's run took its slot when it ended, still beside the view chain, and the fixed revision's
run started once the view chain had ended, so two runs never ran beside those chains. The memory rule held the
last run back once, for 270 s (``eco125 waits at 8725 s, 22 GB available of the 24 it needs``). The machine's
memory in use peaked at 44.5 GB, sampled every 30 s, at 5,255 s, while the routing trial's two antenna decks
(7.3 and 5.3 GB) ran beside the metal-only revision's run in its DRC and LVS phase: the slot rule kept a
second run out, but 2.5 GB is a thin margin, and the trial's decks are the item to move if a later change
makes a run larger.

.. code-block:: text

   signoff: views started at 753 s
   signoff: release started at 753 s
   signoff: spare125 started at 753 s
   signoff: metal125 started at 3353 s
   signoff: fix125 started at 5724 s
   signoff: full started at 7225 s
   signoff: eco125 started at 8995 s
   signoff: views PASS in 4964 s
   signoff: release PASS in 2219 s
   signoff: spare125 PASS in 2592 s, SIGNOFF PASS aquifer_dcf_spare125: 32 passed; not applicable: rebuilt, levels
   signoff: spare125-steps PASS in 527 s
   signoff: metal125 PASS in 2828 s, SIGNOFF PASS aquifer_dcf_metal125: 32 passed; not applicable: rebuilt, levels
   signoff: metal125-steps PASS in 3078 s
   signoff: fix125 PASS in 2781 s, SIGNOFF PASS aquifer_dcf_fix125: 32 passed; not applicable: rebuilt, levels
   signoff: fix125-steps PASS in 2506 s
   signoff: full PASS in 2626 s, SIGNOFF PASS aquifer_dcf: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: full-steps PASS in 385 s
   signoff: eco125 PASS in 2501 s, SIGNOFF PASS aquifer_dcf_eco125: 32 passed; not applicable: rebuilt, levels
   signoff: eco125-steps PASS in 403 s
   signoff: make signoff took 11906 s
   signoff: every chain passed

The sign-off runs took 42 to 47 minutes each, on 7 cores beside a second run or the view and release chains.
The chains' times: hand-off views 26 minutes, routing trial 54, the fixed revision's cases on release 1.0 37,
the metal-only revision's steps 51 (its bench builds ran beside two sign-off runs) and the fixed revision's
42. The last run started at 150 minutes; one run at a time with everything else beside it would have taken
about 5 x 45 + 13 = 238 minutes before its last steps, by an estimate from these times that was not run.

Stages
------

The spare and metal-only stages gave the lines of r29, among them the following. For the three earlier
revisions the stage logs were not compared line by line; their record checks found every recorded figure again.

.. code-block:: text

   spare125: grid of 14 columns by 9 rows, pitch 189.3 by 184.4 um
   spare125: 115 groups of 15 cells, 1725 spares
   spare125: spares legalized, the farthest 50.6 um from its group's point
   spare125: farthest logic cell from a group is _106014_, 144.4 um
   spare125: tie nets routed, no router fault, no antenna net
   touched: PASS 0 cells touched, 0.00% of the base against 1.00%
   touched: PASS 236 cells touched, 0.21% of the base against 4.00%
   equiv: PASS spare125_spares: build/spare125/layout/spares.v is equivalent to the RTL (17 s)
   metal125: REVISION bit 0 = 1 from spare_g104, group 55.1 um from the read logic
   metal125: 48 nets routed again
   metal125: 0 nets break an antenna rule
   metal125: revision router: number of violations = 0.
   equiv: PASS metal125_revision: build/metal125/layout/revision.v is equivalent to the RTL (20 s)

``make signoff`` also drew the routed picture again from the 120 MHz layout that it rebuilt; the clone's
``doc/images/routed.png`` stayed byte for byte the committed file.

Sign-off runs
-------------

.. code-block:: text

   signoff run signoff/aquifer_dcf_spare125.toml -j 7 --out build/signoff/spare125
   PASS  frozen       7 of 7 items passed, 866 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 200 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_spare125: 32 passed; not applicable: rebuilt, levels

   signoff run signoff/aquifer_dcf_metal125.toml -j 7 --out build/signoff/metal125
   PASS  frozen       6 of 6 items passed, 820 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 278 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_metal125: 32 passed; not applicable: rebuilt, levels

   signoff run signoff/aquifer_dcf_fix125.toml -j 7 --out build/signoff/fix125
   PASS  frozen       5 of 5 items passed, 937 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 212 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_fix125: 32 passed; not applicable: rebuilt, levels

   signoff run signoff/aquifer_dcf.toml -j 7 --out build/signoff/full
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 168 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dcf: 31 passed; not applicable: frozen, rebuilt, levels

   signoff run signoff/aquifer_dcf_eco125.toml -j 7 --out build/signoff/eco125
   PASS  frozen       5 of 5 items passed, 838 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 158 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_eco125: 32 passed; not applicable: rebuilt, levels

The record checks compared each run's figures with the rows of ``runs/signoff.csv``: those that r30 wrote for
the two new revisions and those of r27 and earlier for the three others. Every figure came out again. The
spare and metal-only runs now also pass the ``faults`` check (32 checks), which r30 did not reach with
``--record``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure, sign-off of r31
     - 120 MHz
     - 125 MHz
     - Fixed
     - Spare
     - Metal-only
   * - Setup slack, ``func``, slow
     - +0.1927 ns
     - +0.0205 ns
     - +0.0229 ns
     - +0.0085 ns
     - +0.0085 ns
   * - Setup slack, ``func``, fast
     - +2.534 ns
     - +2.398 ns
     - +2.398 ns
     - +2.398 ns
     - +2.397 ns
   * - Hold slack, ``func``, slow and fast
     - +0.2566, +0.0760 ns
     - +0.2572, +0.0761 ns
     - +0.2572, +0.0761 ns
     - +0.2572, +0.0761 ns
     - +0.2554, +0.0761 ns
   * - Setup at slow and hold at fast, ``shift``
     - +7.100, +0.0760 ns
     - +7.100, +0.0761 ns
     - +7.100, +0.0761 ns
     - +7.100, +0.0761 ns
     - +7.100, +0.0761 ns
   * - Static drop, VDD and VSS; power on the workload
     - 0.070%, 0.074%; 93.7 mW
     - 0.073%, 0.077%; 97.5 mW
     - 0.073%, 0.077%; 97.6 mW
     - 0.073%, 0.077%; 97.6 mW
     - 0.073%, 0.077%; 97.6 mW
   * - Cells added, removed, resized, moved; nets rerouted (frozen check)
     - 
     - 12, 0, 55, 140; 1,814
     - 52, 0, 1, 0; 173
     - 1,495 counted (115 groups of 13), 0, 0, 0; 642
     - 0, 0, 0, 0; 49
   * - Touched-cell goal
     - 
     - ``eco_touched_percent`` 0.185
     - ``eco_touched_percent`` 0.047
     - ``eco_touched_percent`` 0, ``spare_cells_percent`` 1.540
     - each of the four counts at most 0
   * - Coverage, lines and branches; mutants, whole block and control
     - 99.0%, 97.0%; 90%, 90%
     - 99.0%, 97.0%; 90%, 90%
     - 99.0%, 97.1%; 90%, 90%
     - 99.0%, 97.1%; 90%, 90%
     - 99.0%, 97.1%; 90%, 90%

Against the fixed revision's +0.0229 ns the spare revision's setup margin is 0.0085 ns, on the path from
``u_window.queue_room`` to ``u_window.u_allocator.slot_mark[22]``, for the reason run r29 gives; its hold
slacks are those of the fixed revision. The metal-only change leaves setup at slow as it was and lowers hold at
slow by 1.8 ps on the same path, from ``u_tree.u_level5.write_data[49]`` into its SRAM, far from the APB
logic; why the rerouted wiring moves that path was not traced. Hold at fast, which binds, is unchanged. The
fast setup figures are those of the output ``viol_data[27]``, which ends the fast corner's worst path.

Own checks and further steps
----------------------------

Every chain's own checks passed: the floorplan and scan rules on the routed layout with their planted faults
(on the two new revisions, a spare flop clocked from a pclk leaf net; on the 125 MHz and fixed revisions, a cut
chain), the clock tree at every corner (insertion 2.251 ns and skew 0.438 ns at slow, 0.260 ns at typical and
0.159 ns at fast on the three 125 MHz-based layouts), the scan shift through all 8 chains and 20,757
functional flops, and the four-state check after reset.

.. code-block:: text

   check_floorplan: exempt 1697 idle spare cells, 19831 um2, from the cell area, inputs tied and outputs open
   check_floorplan: note 28 spare cells are in use and count as logic
   check_floorplan: exempt 115 spare flops, clock pins tied
   check_floorplan: routed layout with a clocked spare flop caught, check_floorplan: FAIL spare flop
       spare_g000_flop has its clock pin on the clock net clknet_leaf_0__000503_ of pclk, not tied
   scan: metal125: trace: PASS 8 chains hold all 20757 functional flops
   metal125: revision fails on aquifer_dcf: ERROR REVISION read after the start answered with apb_pslverr,
       expected 0x00000001 without an error
   metal125: revision fails on aquifer_dcf_eco125: (the same line)
   metal125: revision fails on aquifer_dcf_fix125: (the same line)
   metal125: revision fails on aquifer_dcf_spare125: (the same line)
   metal125: PASS the revision case fails on all four earlier revisions, lines in build/metal125/shows_fault.txt
   equiv: metal125_spare_registers: 2 registers differ, listed in build/metal125/layout/spare_points.txt
   metal125: PASS the metal-only netlist differs from the spare-cell revision at u_registers.read_data[0]
       u_registers.slave_error alone
   equiv: metal125_spare_fault: 1486 registers differ, listed in build/metal125/layout/faults/swapped_gate_points.txt
   metal125: the swapped gate was caught

``make metal125-bench-runs`` ran all 14 bench runs on the patched RTL, ``revision`` among them, and all passed
(38 s of simulation; 1,889 s with the builds, beside two sign-off runs). The steps that r30 had left running
therefore have results of their own on the layout of commit 71b5d3c, whose stages dc3f532 builds unchanged.

The fixed revision's steps passed: all 13 bench runs with the slot check on its patched RTL, and the
comparison with release 1.0. The proof against the RTL of release 1.0 ended with no answer this time, as
twice in r27 (r28 found a disproof), and the register comparison decided every point:

.. code-block:: text

   equiv: fix125_release: the proof fails with no answer, exit 2 (749 s): no disproof was found
   fix125: PASS the fixed netlist is not proved equal to release 1.0 and differs from it at the 20 tag port
       registers of the fix alone, listed in build/fix125/layout/release_points.txt
   fix125: the swapped gate was caught
   fix125: the netlist of release 1.0 was caught, equiv: FAIL fix125_release_same: build/eco/final.v is
       proved equal to build/equiv/reference/ref.v, exit 0 (18 s)
   fix125: the layout over the limit of all ECO work was caught

Views, feed points and the routing trial
----------------------------------------

.. code-block:: text

   supply_feed: PASS all 5 configurations hold the feed points of all 5 layouts
   === supply-feed-faults: passed in 47 s
   === handoff-all: passed in 1560 s
   === handoff-check-faults-all: passed in 113 s
   === trial-all: passed in 3224 s
   === fix125-shows-fault: passed in 2219 s

The feed check caught its six planted layouts (five strap faults and a missing layout), the missing
configuration and, in each of the five configurations, a first feed point moved to TopMetal2. The view check
passed on the views of all five revisions and caught the 11 planted views of each. The routing trial of the
125 MHz abstract passed, its two antenna decks taking most of its 54 minutes. ``fix125-shows-fault`` repeated
r28's three failures of the fixed revision's cases on release 1.0.

Not run
-------

Nothing that ``make signoff`` lists was left out. The routing trial ran on the 125 MHz abstract only, as in
r28: the frozen checks hold the pins and outline of the later revisions to those of that abstract.
