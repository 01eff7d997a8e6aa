r29: spare cells and the metal-only REVISION change
===================================================

The next stepping is built in two revisions on the fixed revision's routed layout. ``make spare125`` adds
spare cell groups by an all-layer ECO (``aquifer_dcf_spare125``), and ``make metal125`` builds the read-only
REVISION register at 0x024 from those spares by a metal-only change (``aquifer_dcf_metal125``). Both stages
ran on 8 threads in a build folder that held the layouts of r28, at commits 93157dc and 7ce01a4. Sign-off
ran at d2f2a28 on both configurations side by side, 6 cores each, with ``--record``.

Two faults were found and mended here, so the stages ran again at c5510ff (the tie-high net) and the
layouts of that commit are the ones that run r30 signs off. The lines below are from the final stage runs.

Spare cells
-----------

.. code-block:: text

   spare125: 8 macros, 4 channels kept clear
   spare125: 662 cells on paths with less than 0.10 ns of setup slack, kept 10.0 um clear
   spare125: grid of 14 columns by 9 rows, pitch 189.3 by 184.4 um
   spare125: 103 grid points outside the macros and channels
   spare125: 3 extra groups beside 115 registers of u_registers.
   spare125: 2 extra groups beside 1089 registers of u_window.u_allocator.
   spare125: 2 extra groups beside 7491 registers of u_window.
   spare125: 4726 logic cells stand in the channels
   spare125: 115 groups of 15 cells, 1725 spares
   spare125: spares are 1.54% of the base's 112002 standard cells
   spare125: spares legalized, the farthest 50.6 um from its group's point
   spare125: farthest logic cell from a group is _106014_, 144.4 um
   spare125: farthest logic cell in a channel from a group is u_tree.u_level8_ram.g_256x64.u_macro_705, 332.7 um
   spare125: 115 tie nets of 27 loads each
   spare125: tie nets routed, no router fault, no antenna net
   touched: build/spare125/layout/spares.def: 1725 cells named spare_* left out
   touched: PASS 0 cells touched, 0.00% of the base against 1.00%
   touched: base build/flow/final.def: 112002 standard cells, ECO 112066
   touched: added 64, removed 0, resized 56, moved 140
   touched: PASS 236 cells touched, 0.21% of the base against 4.00%
   equiv: PASS spare125_spares: build/spare125/layout/spares.v is equivalent to the RTL (16 s)

Five groups were added beside logic cells that the grid left farther than 150 um away. The 4,726 logic
cells in the channels are left out of that rule, because no spare may stand in a channel. No cell of the
fixed layout moved, and no sizing round followed.

REVISION from spares
--------------------

.. code-block:: text

   metal125: APB read logic at 1936.6 1136.3 um
   metal125: REVISION bit 0 = 1 from spare_g104, group 55.1 um from the read logic
   metal125: REVISION bit 1 = 0 from spare_g103, group 68.0 um from the read logic
   metal125: REVISION bit 2 = 0 from spare_g105, group 88.6 um from the read logic
   metal125: REVISION bit 3 = 0 from spare_g083, group 90.5 um from the read logic
   metal125: 28 spares used from 4 groups
   metal125: 48 nets routed again
   metal125: 0 nets break an antenna rule
   metal125: revision router: number of violations = 0.
   touched: added 0, removed 0, resized 0, moved 0
   equiv: PASS metal125_revision: build/metal125/layout/revision.v is equivalent to the RTL (16 s)
   metal125: PASS the metal-only netlist differs from the spare-cell revision at u_registers.read_data[0] u_registers.slave_error alone

The 28 spares are 7 NAND gates, 7 NOR gates, 6 inverters, 4 a21oi gates, the tie-high of spare_g104 and
the tie-lows of spare_g103, spare_g105 and spare_g083, all between 53.8 and 102.3 um from the read logic.
The address decode, the capture term and the error clear use 14 gates of groups g104, g103, g105 and g083.
Each value bit is an a21oi of its own group, with the read select, the group's tie cell and the old read
data as inputs, and an inverter. No spare buffer or diode was needed. The register comparison with the
spare revision's netlist decides every point and finds exactly read_data[0], which reads 1, and
slave_error, which a read of word 9 clears. Bits 1 to 3 read 0 through their tie-lows, as before the change.

Worst paths
-----------

Worst slack of each path group at each stage, from the stages' own reports on the flow's extraction, in ns.
Hold is checked at both corners. Only the APB read paths into slave_error and read_data moved, by the new
gates on them, and they keep over 6 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Group
     - fix125
     - spares
     - REVISION
   * - slow
     - setup
     - clk
     - +0.015
     - +0.015
     - +0.015
   * - slow
     - setup
     - pclk
     - +6.684
     - +6.678
     - +6.160
   * - slow
     - setup
     - asynchronous
     - +0.824
     - +0.824
     - +0.823
   * - slow
     - hold
     - clk
     - +0.243
     - +0.243
     - +0.241
   * - slow
     - hold
     - pclk
     - +0.434
     - +0.434
     - +0.435
   * - fast
     - setup
     - clk
     - +2.363
     - +2.363
     - +2.363
   * - fast
     - setup
     - pclk
     - +8.976
     - +8.975
     - +8.810
   * - fast
     - hold
     - clk
     - +0.097
     - +0.097
     - +0.097
   * - fast
     - hold
     - pclk
     - +0.137
     - +0.137
     - +0.137
   * - fast
     - hold
     - asynchronous
     - +0.306
     - +0.306
     - +0.306

The table comes from ``python3 scripts/worst_paths.py fix125=build/fix125/layout/reports/round1_timing.rpt
spares=build/spare125/layout/reports/spares_timing.rpt revision=build/metal125/layout/reports/revision_timing.rpt``.

Sign-off extracts the allocator's paths about 0.055 ns worse than the flow. There the spares cost the clk
group's worst path 17 ps: the fixed revision's worst, 0.0229 ns on queue_room to slot_mark[142], became
0.0085 ns on queue_room to slot_mark[22]. Along that path only one net's load changed, the output of the
a22oi _122870_ at (870.7, 1047.1) um, from 8.91 to 10.16 fF, and its delay rose from 0.175 to 0.188 ns. The
net's own wiring is the same in both DEFs, and the tie net of group spare_g063 runs across the same area
(x 831 to 890 um, y 992 to 1068 um), so the rise is read as coupling to that tie net. The path's cells had
0.1 to 0.2 ns of slack in the flow's extraction, so the keep-out did not cover them. A larger keep-out (0.2 ns
and 20 um) left the allocator's extra groups no room within 150 um, so the stage keeps 0.1 ns and 10 um, and
the setup margin of 0.0085 ns is listed open. The metal-only change does not touch that path.

Own checks
----------

All own checks of both revisions passed on the first layouts, in ``make spare125-signoff-own
metal125-signoff-own`` on 3 threads:

.. code-block:: text

   check_floorplan: exempt 1725 idle spare cells, 20031 um2, from the cell area, inputs tied and outputs open
   check_floorplan: exempt 115 spare flops, clock pins tied
   check_floorplan: ok   every one of 20757 functional flops is on a chain
   check_floorplan: routed layout with a clocked spare flop caught, check_floorplan: FAIL spare flop spare_g000_flop has its clock pin on the clock net clknet_leaf_0__000503_ of pclk, not tied
   clock_check: ok   slow: insertion 2.251 ns within 2.700 ns
   clock_check: ok   slow: skew 0.438 ns within 0.600 ns
   clock_check: ok   typical: skew 0.260 ns within 0.600 ns
   clock_check: ok   fast: skew 0.159 ns within 0.600 ns
   scan: spare125: trace: PASS 8 chains hold all 20757 functional flops
   xcheck: PASS spare125: no control output unknown after reset (2 s)
   metal125: PASS the revision case fails on all four earlier revisions, lines in build/metal125/shows_fault.txt
   metal125: the swapped gate was caught

The metal-only layout gave the same lines, with 1,697 idle spares (28 are in use).

Sign-off
--------

The metal-only revision's sign-off passed 30 checks and failed one goal:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1056 s
   PASS  lvs          14 of 14 items passed, 2354 s
   PASS  gatesim      24 of 24 items passed, 2563 s
   PASS  drc          3 of 3 items passed, 2716 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0)
   SIGNOFF FAIL aquifer_dcf_metal125 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

Sign-off counts a cell with no signal connection as no cell. The spare tie-high's output was open, so the
change that connected it counted as an added cell, although base_layers held every cell and its place.
Commit c5510ff gives each tie-high a net of its own with no load in the spare stage, so the metal-only change
reuses that net and counts no cell. A run of the frozen and goals checks on the new layouts then counted no
added cell in the metal-only revision. On the spare layout sign-off now counts 13 of each group's 15 cells as
added (1,495 of 1,725) where it counted 12 before, so the spare revision's goals were rewritten for that count
in commit 71b5d3c: 0 non-spare changes and 1.54% spares. Setup was +0.0085 ns at slow, hold +0.2558 ns at slow and +0.0761 ns at
fast.

The spare revision's run was killed by the kernel at 2,193 s, after 16 checks had passed, frozen, slack,
electrical, equiv and rtl among them. The two runs, started together, reached their DRC, LVS and drop
analysis at the same time and used 46 GB of the 47 GB between them. make signoff now starts its runs 25
minutes apart, two at a time (commit 21cf4ac). The sign-off verdicts of both revisions on the final layouts
are those of r30.
