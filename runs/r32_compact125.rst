r32: the derivative in a smaller outline, first build and sign-off
=================================================================

``make compact125`` built the derivative aquifer_dcf_compact125 from synthesis at 8.0 ns to its last ECO
stage, on 8 threads, in a build folder that held the released layouts of r31. The layout scripts are those of
commit b27d39a and the ECO stage that of d1112c5. Sign-off ran on the result with ``--record`` on 7 cores,
with the configuration and feed points that commit 87abe83 holds. The outline was met at the first
attempt, so no further attempt was needed.

Before that, a first build stopped in the scan stitch: chain 7 (``pclk``) ended on two synchronizer first
stages. The stitch meant to move such a stage off a chain's end, but its test compared the name the wrong way
round, so it never moved one, and the released chains had only not ended on one by chance. The stitch now
moves the last flop that is no synchronizer stage to the chain's end. The floorplan first centered the east
pins on their edge, away from the output corner where the released layout has them; it now keeps a pin at its
released place wherever the edge leaves room.

Outline and placement
---------------------

.. code-block:: text

   floorplan: cells 1968341 um2 as scan cells, macros 604059 um2, core 2500.80 x 1561.14 um, aspect 1.602, utilization 59.6%
   floorplan: die 2520.96 x 1583.82 um, 3992747 um2
   floorplan: 82 pins on the west edge from 479.8 to 1246.1 um, in their order, spacing scaled by 0.889
   floorplan: 82 pins on the east edge from 335.6 to 403.6 um, in their order, spacing scaled by 1.000
   floorplan: 117 pins on the north edge from 799.6 to 1721.8 um, in their order, spacing scaled by 0.866
   floorplan: 20 pins on the south edge from 799.6 to 1721.3 um, in their order, spacing scaled by 0.861
   floorplan: 21 cells matching revision_* held from repair
   spares: grid of 13 columns by 8 rows, pitch 192.4 by 195.1 um
   spares: 99 groups of 15 cells, 1485 spares
   spares: spares are 1.67% of the base's 88970 standard cells
   spares: spares legalized, the farthest 129.9 um from its group's point
   spares: farthest logic cell from a group is _069986_, 144.5 um
   spares: farthest logic cell in a channel from a group is u_tree.u_level8.captured\[1\]$_DFF_P_, 260.3 um
   check: 99 spare flops left untimed, each with its clock pin held by a tie cell
   check_floorplan: core 2500.80 x 1561.14 um, aspect 1.602, cells 2076247 um2, macros 604059 um2, utilization 62.9%
   check_floorplan: ok   die 2520.96 x 1583.82 um, 3992747 um2, core fixed at 2500.80 x 1561.14 um

Synthesis at 8.0 ns gave 84,962 logic cells (88,957 in all) and 20,757 flip-flops, and the REVISION step
added 17 gates and 4 tie cells, so the derivative has 84,979 logic cells against the metal-only revision's
85,197. The spares legalized farther from their points than in the spare revision (129.9 against 50.6 um),
because they are legalized among cells that global placement left overlapping. Every logic cell outside the
channels still has a group within 150 um. Repair raised the utilization from 59.6% to 62.9% at placement, and
sign-off measures 71.5% on the routed layout, against 63.5% in the released layouts.

Global routing
--------------

The first global route ended with 894 tracks over the adjusted capacity on 483 gcell edges, each with free
tracks left, and 0.1% of the die over what detailed routing can fill (the log excerpt is in ``tools/logs``).
By region, in tracks:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - North-west tree channel and the west core edge beside levels 7 and 8
     - 514
   * - North-east tree channel and the east core edge beside levels 5 and 6
     - 328
   * - Around the output side SRAM in the south-east
     - 50
   * - Middle of the north edge
     - 2

The picture is ``doc/images/compact125_congestion.png``. Both north channels have two SRAM pin edges facing
each other, and the overflow there is mainly vertical (570 of the 894 tracks are vertical), on the tracks
that those pins take. Beside the stacks
the SRAMs sit flush with the core, so only the 10 um between core and die edge is left for wires around their
ends. The released layout had 198 such tracks. Timing after the repair on the global routes was +0.129 ns at
the slow corner, so detailed routing started, and it ended with no violation after eight passes (4,703 after
the first). No further attempt was made on the congestion, since every edge kept free tracks and the router
closed it; it stays listed.

Worst paths
-----------

Worst slack of each path group at each stage in ns, from the stages' own reports on the flow's estimates
(clock tree) and extraction (finish, ECO), and from sign-off, in the functional mode. The placement report
times the slow corner only, with ideal clocks: there the worst slack was -0.583 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Group
     - Clock tree
     - Finish
     - ECO stage
     - Sign-off
     - Sign-off less flow
   * - slow
     - setup
     - clk
     - -0.488
     - +0.054
     - +0.054
     - +0.092
     - +0.038
   * - slow
     - setup
     - pclk
     - +5.032
     - +5.241
     - +5.241
     - +5.232
     - -0.009
   * - slow
     - setup
     - asynchronous
     - +1.492
     - +1.655
     - +1.655
     - +1.617
     - -0.038
   * - slow
     - setup
     - path delay
     - +4.331
     - +4.572
     - +4.572
     - +4.376
     - -0.196
   * - slow
     - hold
     - clk
     - +0.187
     - +0.283
     - +0.283
     - +0.279
     - -0.004
   * - slow
     - hold
     - pclk
     - +0.426
     - +0.410
     - +0.410
     - +0.418
     - +0.008
   * - fast
     - setup
     - clk
     - +2.038
     - +2.402
     - +2.402
     - +2.411
     - +0.009
   * - fast
     - hold
     - clk
     - +0.100
     - +0.107
     - +0.107
     - +0.083
     - -0.024
   * - fast
     - hold
     - pclk
     - +0.145
     - +0.148
     - +0.148
     - +0.138
     - -0.010
   * - fast
     - hold
     - asynchronous
     - +0.275
     - +0.252
     - +0.252
     - +0.233
     - -0.019

The flow's columns come from ``python3 scripts/worst_paths.py clock_tree=build/compact125/layout/reports/clock_tree_timing.rpt
finish=build/compact125/layout/reports/final_timing.rpt eco=build/compact125/eco/reports/round_timing.rpt``, and
sign-off's from the worst path of each group in ``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` of its run
folder. The worst setup path in both is the same: from ``in_valid`` (3.2 ns of input delay) through the
shot counter's carry chain to ``shot_count[31]``. Sign-off reads it 0.038 ns better than the flow, where the
released layouts read the allocator's paths about 0.055 ns worse, because the allocator's paths are short in
this outline and the counter's net delays are smaller in sign-off's extraction. The path delay group (the
reset inputs' ``set_max_delay``) reads 0.2 ns worse in sign-off but keeps 4.4 ns. The worst hold path at the
fast corner runs from ``u_window.op_stored`` to ``u_tree.entry_context[13]`` (+0.083 ns).

The flow's repair kept its margins: 0.05 ns at placement and the clock tree left -0.488 ns before the routes,
and repair on the global routes and the extracted wires reached +0.054 ns. The last ECO stage found three
endpoints below its 0.10 ns margin, timed its repair in full, found it worse and took it back, so it
changed no cell:

.. code-block:: text

   touched: added 0, removed 0, resized 0, moved 0

Sign-off
--------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 668 s
   PASS  slack        42 of 42 items passed, 953 s
   PASS  clocks       16 of 16 items passed, 1282 s
   PASS  lvs          14 of 14 items passed, 1670 s
   PASS  routing      6 of 6 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  ir           2 of 2 items passed, 2181 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=3.9927e+06 core_area_um2=3.9041e+06 cell_area_um2=2.1875e+06 wire_length_um=7.4984e+06 power_mw=95.036 period_ns=8 setup_slack_ns=0.091815 hold_slack_ns=0.082877 ...
   SIGNOFF PASS aquifer_dcf_compact125: 31 passed; not applicable: rebuilt, levels, record

The record check wrote the 16 figures of ``runs/signoff.csv`` and compared none, as ``--record`` does. The
static drop is 0.073% on VDD and 0.099% on VSS with the 264 VDD and 231 VSS feed points of the derivative's own
chip feed. The insertion delay at the slow corner is 1.623 ns and the skew 0.286 ns in sign-off. Power on the
workload is 95.0 mW, against 97.6 mW in the metal-only revision. All 16 bench runs pass on the RTL, and the
gate-level runs on both netlists. Five mutants survive, as in the metal-only revision.

Own checks
----------

``make compact125-own`` passed all eight:

.. code-block:: text

   check_floorplan: released_die caught, check_floorplan: FAIL die area 4492418 um2 is over 4000000 um2
   check_floorplan: spare_flop_clocked caught, check_floorplan: FAIL spare flop spare_g000_flop has its clock pin on the clock net clknet_leaf_0__000503_ of pclk, not tied
   clock_check: ok   slow: insertion 1.692 ns within 2.700 ns
   clock_check: ok   slow: skew 0.346 ns within 0.600 ns
   clock_check: ok   fast: skew 0.128 ns within 0.600 ns
   scan: PASS compact125: 8 chains shift their pattern out unchanged after their length (24 s)
   xcheck: PASS compact125: no control output unknown after reset (1 s)
   check_revision: PASS 4 REVISION bits each from a tie cell of its own
   check_revision: revision_bit_folded caught, check_revision: FAIL bit 2: D of u_registers.read_data\[2\]$_DFFE_PP0P_ comes from _115530_ (sg13g2_nand4_1), not from a multiplexer of its own

Both netlists were proved equal to the metal-only revision's patched RTL (``make compact125-revision-proved``
and ``make compact125-final-proved``).

Not run here
------------

The hand-off views, the routing trial and the feed faults of the derivative ran outside this record; their
results are in runs r33 to r35. The five released layouts were rebuilt with the changed flow scripts before
the stitch fix and compared equal to r31's (``make released-compare``); r33 repeats the comparison against a
build of dc3f532.
