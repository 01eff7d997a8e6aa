r37: global routing congestion of the second stepping in the derivative's outline
=================================================================================

The second stepping aquifer_dcf_rev2_125 is laid out in the derivative's core, with its macros, ports, pin
order, spares, port buffers and repair margins, and its global routing must end with no overflow. The
derivative's first global route ended 894 tracks over the adjusted capacity (r32). This run looked for the
cause in r32's databases and congestion report, and made three attempts at it with the settings file of the
second stepping, ``flow/rev2_settings.tcl``. The second stepping's netlist differs from the derivative's only
in the window port arbiter, so every run here lays out the derivative's netlist
(``build/compact125/revision/aquifer_dcf.v``). The layout scripts are those of commit 1fe3048 with the changes
below, on 8 threads.

Each attempt ran the flow's stages up to the clock tree with ``make BUILD=build/rev2_congestion
FLOW_BUILD=build/rev2_congestion/attemptN NETLIST=build/compact125/revision/aquifer_dcf.v
FLOW_SETTINGS=flow/rev2_settings.tcl PLACE_INPUT=build/rev2_congestion/attemptN/spares.odb
PIN_ORDER_LAYOUT=build/flow/placed.def clock-tree``. A scratch script, ``build/rev2_congestion/scratch/gr_judge.tcl``,
then ran the route stage's global routing, its repair on the global routes and the incremental route on the
clocked database, and stopped before the antenna diodes. Run on r32's clocked database it gave r32's figures
again (894 tracks, then 880 after repair, and +0.129 ns), and run as the global part of ``flow/route.tcl``
itself on attempt 3 it gave that attempt's figures. Regions are counted by
``build/rev2_congestion/scratch/regions.py`` from the congestion reports.

Cause
-----

In r32 the overflow lies where a tree stack meets the core edge. The inner SRAM of each north stack blocks
Metal1 to Metal4 and has its pins on its channel side only, so a net with pins in the channel and pins below
the inner SRAM must pass round one of its ends: through the channel's mouth, or through the 10 um between the
SRAM's outer end and the die edge. In r32's clocked database 95 nets of the north-west channel took the
shorter way round the west end of level 7, and 63 of the north-east channel round the east end of level 5.
They made the vertical overflow beside the stacks (336 tracks in the west margin, 183 in the east), and their
runs along the channels the horizontal overflow there (175 and 145 tracks).

In r32's placed database only 1 and 24 such nets existed. The clock tree stage made the rest: its setup
repair placed the whole core again, 66,709 cells moved by 25 um or more, 136 of them straight across an inner
tree SRAM, and the sparse corners around the stacks filled to the core's average. The channel rows went from
56% to 69% full, the rows below level 7 from 52% to 65%. The same step of the released layout moved 652
cells. The repair placed the core again because the placement that it got was crowded: the router's
routability check of r32's placed database put its tightest spot at 116% of what detailed routing fills.
Global placement ran with ``-skip_io``, which leaves the ports out and also turns the placer's timing and
routability aims off, so the flow's ``timing_driven`` setting had no effect in any layout.

Two diagnostic runs on r32's placed database, in copies of the clock tree stage under
``build/rev2_congestion/diag1`` and ``diag2``, confirmed it. With the repair told to keep the placement (an
option of the router's own, which the flow's scripts do not use), the first global route ended 129 tracks
over and timing after repair at -0.116 ns. With the repair in its plain phases, the way to ask it in
OpenROAD's terms, it ended 137 tracks over and at -0.332 ns, since no cell then moves along the late paths.
Neither went into the settings. A third copy (``diag3``), with partial blockages of 60% over the north
channels, showed that legalization empties a blockage whatever its density.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 10 10 20

   * - Attempt
     - Cause aimed at
     - Change
     - First route, tracks
     - After repair, tracks
     - Worst slow setup after repair
   * - 1
     - Global placement without its aims
     - ``place_skip_io 0``, ``place_legalize 1``
     - 98 on 50 edges
     - 129 on 62 edges
     - +0.182 ns
   * - 2
     - The router's limit of 50 rounds
     - ``route_congestion_iterations 200``, on attempt 1's clocked database
     - 92 on 44 edges
     - 97 on 51 edges
     - +0.184 ns
   * - 3
     - Neighbours' cells in the tree channels
     - ``channel_density 75`` during global placement, ``place_release_channels 1``, ``spare_reach_margin 10.0``
     - 95 on 43 edges
     - 93 on 52 edges
     - +0.299 ns

Attempt 1 placed with the ports, so that the placer's timing aim led it. It buffered and sized as it placed
(118,134 um\ :sup:`2`, 6.1% of the cell area) and left cells standing over the SRAMs' edges, one of which
the spare stage could not reach from any free point (``spares: groups still missing after 400``), so global
placement now legalizes its result when the settings ask. The router's check of that placement put its
tightest spot at 104%, the clock tree stage no longer placed the core again, and it ended at ``timing: slow
setup worst 0.097`` against -0.488 ns in r32.
The west margin and the middle of the core came clear, and the north-west channel kept 5 tracks.

Attempt 2 aimed at the router, which still took overflow off with every round when its 50 rounds ran out.
With room for 200 it settled after 59 rounds, at a floor of 89 to 98 tracks, so the cause was only part of
it: the first route ended 6 tracks lower and the route after repair 32 tracks lower.

Attempt 3 held the channels and pockets at three quarters of the placement density, about half of their
rows, during global placement, and took the blockages away before legalization, which keeps every cell out of
a blockage whatever its density. Cells of their neighbours, the expiry scanner's among them, had filled the
north channels to the placement density. The north-west channel came clear, and the north-east stack's
margin did not change. The spares first failed, since their legalization among legal cells left a buffer
151.2 um from its group, and the holes are now filled to 10 um inside the reach. The spare stage, the
floorplan check of the placed layout and the clock tree stage reported:

.. code-block:: text

   spares: 100 groups of 15 cells, 1500 spares
   spares: spares are 1.47% of the base's 102343 standard cells
   spares: farthest logic cell from a group is rebuffer10421, 138.4 um
   check_floorplan: core 2500.80 x 1561.14 um, aspect 1.602, cells 2063602 um2, macros 604059 um2, utilization 62.5%
   check_floorplan: PASS
   timing: slow setup worst 0.159

On the global routes, before and after repair:

.. code-block:: text

   timing: slow setup worst 0.183
   timing: slow hold worst 0.006
   timing: slow setup worst 0.299
   timing: slow hold worst 0.126
   timing: fast hold worst 0.072

By the floorplan check the placed cells fill 62.6% (attempt 1) and 62.5% (attempt 3) of the core outside
the macros, against 62.9% in r32, and the core is 71% full after repair in every attempt, as in r32
(2,780,696 um\ :sup:`2` in attempt 3 against 2,791,142). The pins and macros stand exactly as in r32's
placed layout.

Overflow by region
------------------

Tracks over the adjusted capacity, from the first global route and, in parentheses, from the incremental
route after repair. The margins are the 10 um between the stacks' outer ends and the die edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - r32
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - North-west channel and mouth
     - 175 (216)
     - 5 (7)
     - 6 (6)
     - 0 (0)
   * - West margin beside levels 7 and 8
     - 336 (256)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - North-east channel and mouth
     - 145 (156)
     - 1 (0)
     - 1 (0)
     - 7 (7)
   * - East margin beside levels 5 and 6
     - 183 (184)
     - 59 (88)
     - 61 (57)
     - 60 (50)
   * - Around the output side SRAM
     - 50 (62)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - Above the window main SRAM's east end
     - 0 (0)
     - 20 (24)
     - 11 (27)
     - 15 (19)
   * - Elsewhere
     - 5 (6)
     - 13 (10)
     - 13 (7)
     - 13 (17)
   * - Total
     - 894 (880)
     - 98 (129)
     - 92 (97)
     - 95 (93)

By layer, from the first route:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layer
     - r32
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Metal2
     - 457
     - 67
     - 63
     - 63
   * - Metal3
     - 236
     - 17
     - 15
     - 21
   * - Metal4
     - 113
     - 4
     - 6
     - 2
   * - Metal5
     - 88
     - 10
     - 8
     - 9

What limits it
--------------

No attempt ended without overflow. The best is attempt 3, with the lowest overflow going into detailed
routing and the best timing. Its picture is ``build/rev2_congestion/attempt3_congestion.png``, drawn by
``flow/congestion_picture.py``. What limits it is the east margin beside the level 5 SRAM. There 25 nets pass
each of 10 gcell edges against an adjusted capacity of 19, Metal2 carrying 11 of its 17 tracks and Metal4 14
of 17. Of the 25, 14 come from long-wire buffers of the placement stage's repair that stand in the row just
below level 5, seven of them at the core edge, and their loads lie in the channel above it. Five more run
from gates in the channel to gates below, and the last six are repair buffers and a clock net. The rest of
the overflow, a track or two on each edge, lies above the east end of the window main SRAM, where the
window's and the cache's wires turn east, and at the north-east mouth.

The margin can't be widened, since the specification holds every macro against its core edge. A region
adjustment only takes capacity away, so the margin could keep Metal4's share of Metal2 only by lowering the
layer's adjustment and cutting the core back, which changed the core's Metal2 capacity by rounding
(305,854 tracks against 296,339 plus about 8,400 in the margin), and it was not taken. The second stepping
therefore goes on to detailed routing as the derivative did, whose detailed routing cleared 880 tracks in
eight passes in r32. That step was not run here.

Released layouts
----------------

The new settings default so that the released settings give the same commands: ``place_skip_io 1``,
``place_legalize 0``, ``place_release_channels 0``, ``spare_reach_margin 0.0``,
``route_congestion_iterations 0`` and ``channel_density 100``. With the changed scripts, the flow's stages up
to the clock tree gave placed and clocked DEFs equal to those of ``build/flow`` and ``build/compact125/layout``
(in ``build/rev2_congestion/released_base`` and ``released_compact125``). The route stage of the released
layouts was not run again. Since the settings files changed, make reruns the released stages from global
placement on once.

Not run
-------

Detailed routing, antenna repair, the finish and ECO stages, sign-off and the project's own checks other than
the floorplan check were not run for any attempt, and the second stepping's own netlist was not laid out. The
congestion pictures stay in ``build/rev2_congestion`` and are not in ``doc/``. The stages took 1.2 s
(floorplan), 10.6 s (global placement), 4.1 s (spares), 8.6 s (placement) and 35.8 s (clock tree) in attempt
3, against 0.9 s, 1.6 s, 3.7 s, 13.2 s and 58.8 s in r32. Its first global route took 1.6 s against 13.4 s in
r32, and the repair with the incremental route 12.8 s.

