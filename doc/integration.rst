Aquifer-DCF integration notes
=============================

Aquifer-DCF is a flat hard block in IHP SG13G2 that sits in the shot path between the fracture-and-sort stage
and the shot formatter, with its APB slave and violation stream toward the north. It holds eight single-port
SRAMs and 123,769 placed cells (run r50), routes its signals on Metal1 to Metal5, and brings its supplies up to straps
on TopMetal1. TopMetal2 is left to the chip. The base revision, ``aquifer_dcf``, runs at 120 MHz. A second
revision, ``aquifer_dcf_eco125``, is raised to 125 MHz by a timing ECO on the same layout. A third revision,
``aquifer_dcf_compact125``, is the block in a smaller outline for a
cost-reduced chip, with a REVISION register (see `Derivative in a smaller outline`_). The fixed, spare-cell, metal-only and second stepping revisions (``aquifer_dcf_fix125``,
``aquifer_dcf_spare125``, ``aquifer_dcf_metal125`` and ``aquifer_dcf_rev2_125``) are not built by this tree.
Their scripts and patches are kept, and they run at commit d21a9d9.

The figures on this page come from run r50, ``make signoff`` on a clean checkout of commit 160ea8c, which lays
out all three revisions from the RTL of commit 577048d and signs them off. Releases 1.4 to 1.7 (runs r42, r46,
r47 and r48) were laid out from earlier RTL, and their layouts are not the ones described here. The design is
not signed off. Eight failing directed runs are left out of the sign-off's bench, and the netlists of all
three revisions are over the cell ceiling (see Known limits and open items).
What the ports do, cycle by cycle, is in the interface specification. The inside of the block is in the plan.

.. figure:: images/routed.png
   :width: 560

   The routed layout of run r50, north up. The SRAMs are red and named
   by unit, the standard cells are shaded by placement density (dark where sparse), the clk tree is drawn in
   cyan and the pclk tree in green from their pins down to their last buffers, and every signal pin is
   marked in yellow on its edge. Signal wires are not drawn.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Item
     - Value
     - Run
   * - Die
     - 2,738.88 x 1,723.68 um (4.721 mm\ :sup:`2`), origin at the lower left corner
     - r50
   * - Core (the rows)
     - 2,718.72 x 1,701.00 um, from (10.08, 11.34) um
     - r50
   * - Utilization
     - 51.9% at the floorplan, 63.2% after routing
     - r50
   * - Signal routing
     - Metal1 to Metal5, with the pins on Metal3 and Metal4
     - r50
   * - Supply straps and pins
     - TopMetal1
     - r50
   * - Free for the chip over the block
     - TopMetal2
     -

Place the block unrotated, so that the shot input faces the sorter on the west and the shot output faces
the formatter on the east. You can route over the block on TopMetal2 only.

``make handoff-all`` builds the views of all three revisions under ``build/handoff/``: GDS, abstract (LEF),
timing models (Liberty) at the three corners, netlists, parasitics and stand-alone constraints for each mode
and corner, and checks them against the layout, as the document Hand-off views describes. Beside the views
of ``aquifer_dcf_eco125`` it puts the ECO scripts and the touched-cell counts.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle that touches the die edge, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. Pin centers lie at least 0.84 um apart on Metal3 and
0.96 um apart on Metal4. The positions below are those of the pin centers along their edge, measured from
the die's lower left corner (y on the west and east edges, x on the north and south edges). The order of the
pins within a range follows the logic behind them, so take each pin's own position from the DEF.

.. list-table::
   :header-rows: 1
   :widths: 12 36 9 11 16 16

   * - Edge
     - Ports
     - Pins
     - Layer
     - From (um)
     - To (um)
   * - west
     - ``in_data[79:0]``
     - 80
     - Metal3
     - 480.06
     - 1,385.58
   * - west
     - ``in_ready``, ``in_valid``
     - 2
     - Metal3
     - 782.46
     - 784.14
   * - east
     - ``out_data[79:0]``
     - 80
     - Metal3
     - 361.62
     - 600.18
   * - east
     - ``out_ready``, ``out_valid``
     - 2
     - Metal3
     - 601.02
     - 607.74
   * - north
     - ``apb_pwdata[31:0]``
     - 32
     - Metal4
     - 800.16
     - 1,932.00
   * - north
     - ``apb_prdata[31:0]``
     - 32
     - Metal4
     - 1,866.72
     - 1,938.72
   * - north
     - ``apb_paddr[11:0]``
     - 12
     - Metal4
     - 804.00
     - 1,884.00
   * - north
     - ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_pready``, ``apb_pslverr``
     - 5
     - Metal4
     - 1,860.96
     - 1,871.52
   * - north
     - ``viol_data[31:0]``
     - 32
     - Metal4
     - 1,549.92
     - 1,903.20
   * - north
     - ``viol_ready``, ``viol_valid``
     - 2
     - Metal4
     - 1,834.08
     - 1,835.04
   * - north
     - ``pclk``
     - 1
     - Metal4
     - 1,848.48
     - 
   * - north
     - ``presetn``
     - 1
     - Metal4
     - 1,847.52
     - 
   * - south
     - ``clk``
     - 1
     - Metal4
     - 1,166.88
     - 
   * - south
     - ``rst_n``
     - 1
     - Metal4
     - 1,838.88
     - 
   * - south
     - ``test_mode``
     - 1
     - Metal4
     - 1,415.52
     - 
   * - south
     - ``scan_en``
     - 1
     - Metal4
     - 800.16
     - 
   * - south
     - ``scan_in[5:0]``
     - 6
     - Metal4
     - 801.12
     - 1,934.88
   * - south
     - ``scan_in[7:6]``
     - 2
     - Metal4
     - 1,937.76
     - 1,938.72
   * - south
     - ``scan_out[7:0]``
     - 8
     - Metal4
     - 1,274.40
     - 1,284.96

That makes 82 pins on the west edge, 82 on the east, 117 on the north and 20 on the south, all from the
final DEF of r50, which the 125 MHz revision keeps. The 82 shot output pins take 246 um of the east edge,
above the output-side SRAMs.

Your router reaches each pin from outside the block on the pin's own layer. The abstract closes Metal1 to
Metal5 over the whole outline but for one channel at each signal pin, the pin's rectangle widened by
0.24 um on every side and run out to the block edge (Hand-off views, section Pin access and antenna
figures). Bring each wire in along its pin from the edge, on the pin's layer. Metal3 and Metal4 have a
minimum spacing of 0.21 um, and 0.24 um to a wide shape at a parallel run of 1 to 10 um, so a wire of the
pin's width that ends on the pin keeps its spacing to the obstruction. Any other entry, a via from above
onto the pin included, lands in the obstruction.

Each signal pin that connects inside the block carries its antenna figures: the gate area that an input
reaches and the layer through which it reaches it, or the diffusion area of an output's driver, the metal
and cut areas of the block's wire on each layer, and the cumulative ratios inside the block. Your router
adds its own wire to them. The nine inputs that the block ignores (``apb_paddr[1:0]``,
``apb_pwdata[31:28]`` and ``in_data[2:0]``) connect to nothing inside and carry no figures.

Routing trial
~~~~~~~~~~~~~

``make trial`` places the 125 MHz abstract in a small top and routes to every signal pin, as a chip's router
would. The top is 3,240.96 x 2,224.32 um, with the block fixed at (250.08, 250.32) um, so there are 250 um on
every side. Each of the 301 signal ports has a top pin on the die edge that faces its block pin, at the
same position along the edge and on the same layer, and a cell of the top beside that pin, an
``sg13g2_buf_2`` driving each block input and an ``sg13g2_buf_1`` as the load of each block output. The top's
wire to a block pin therefore crosses the 250 um margin and is judged for antennas from both ends. An
``sg13g2_antennanp`` diode sits at the block end of each input's wire and beside each output's load, placed
before global routing, as a top usually protects the nets of a hardened block. The trial was not run
without them, so it does not show whether your top needs them. Your TopMetal2 straps of section `Supply`_ cross the whole top and land on the block's TopMetal1 pins through
324 VDD and 288 VSS vias.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Criterion
     - Result (run r47)
   * - Global routing
     - no overflow
   * - Detailed routing
     - 0 violations, 76,833 um of wire, 2,287 vias
   * - Every block pin connected to its top pin, traced on the routed top
     - 301 of 301
   * - No top wire, via or pin within a layer's minimum spacing of the abstract's obstructions
     - 0 places
   * - Router's antenna check with the abstract's figures
     - 0 violations, with the 301 placed diodes, none added by antenna repair
   * - Kit's antenna deck on the top's GDS merged with the block's
     - 0 markers
   * - Stricter copy of the deck, which counts a diode only where the layers built so far join it, a ratio
       up to 1.1 times the limit allowed
     - 0 markers

A marker of either deck on a net inside the block alone would be listed and left to the block's own
sign-off, and every other marker fails the trial. ``make trial-fault`` runs the same top on an abstract that
is closed over its pins, as that of release 1.0 was. Both routers that were tried, the project's and
OpenROAD's own, route that top with no violation, because each wire ends inside a pin shape and the routers
accept the obstruction there, so only the clearance criterion fails it, at all 301 pins. In the merged layout
those wires would come within spacing of the block's own wiring. Check your router against an obstruction that
covers a pin in the same way before you trust its violation count on a closed abstract.

.. image:: images/trial_east_edge.png
   :alt: The trial top along the block's east edge, with the shot output pins, their wires and loads

The picture shows the top along the block's east edge (shaded), where the 82 shot output pins lie 0.84 um
apart or more, with their wires across the margin to the loads and diodes beside the top pins, drawn by
``make trial`` in run r47.

Supply
------

VDD and VSS are the block's only supply nets. Their pins are vertical straps on TopMetal1 that run over the
whole core height, alternating VSS and VDD every 37.8 um. The power-grid settings ask for 2.2 um straps at a
pitch of 75.6 um for each net, with an offset of 13.6 um. The places below are those of the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 40 30

   * - Net
     - Straps
     - Width
     - Centers (x)
     - Extent (y)
   * - VDD
     - 36
     - 2.2 um
     - 61.48 um + n x 75.6 um, n = 0 to 35, the last at 2,707.48 um
     - 11.12 to 1,712.56 um
   * - VSS
     - 36
     - 2.2 um
     - 23.68 um + n x 75.6 um, n = 0 to 35, the last at 2,669.68 um
     - 11.12 to 1,712.56 um, some from 10.71 to 1,712.97 um

The block takes its supplies only where your TopMetal2 straps cross these straps. Run your straps east to
west across the whole block, feed each of them from your grid at both ends, on the block's west and east
edges, and land each on every TopMetal1 strap of its own net through TopVia2, VDD on VDD and VSS on VSS. The
block needs the straps below. Its sign-off feeds the grid at exactly these crossings, so a strap that you
move, narrow or leave out changes the figures of this section and needs a new static IR analysis of the
block.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chip strap
     - VDD
     - VSS
   * - Layer and direction
     - TopMetal2, east to west
     - TopMetal2, east to west
   * - Width
     - at least 10 um
     - at least 10 um
   * - Pitch
     - 200 um
     - 200 um
   * - Centers (y, from the die's lower left corner)
     - 41.05 um + n x 200 um, n = 0 to 8
     - 141.05 um + n x 200 um, n = 0 to 7
   * - Crossings with the net's TopMetal1 straps
     - 9 x 36 = 324
     - 8 x 36 = 288
   * - TopVia2 at each crossing
     - 5 cuts of 0.9 um in one column
     - 5 cuts of 0.9 um in one column

Both sets lie symmetrically about y = 841.05 um, 20.79 um below the middle of the block's height, with VSS half
a pitch above VDD, and every strap crosses the TopMetal1 straps, which run from y = 11.12 um to 1,712.56 um.
``flow/chip_feed.tcl`` holds these figures, and ``make supply-feed`` writes the sign-off feed points from them
and the routed layouts.

The pitch and width follow from the rail current: 97.6 mW on the sustained workload at the typical corner at
120 MHz, so 81.3 mA in each rail at 1.2 V. Shared evenly, each of the nine VDD straps carries 9.0 mA and each
of the eight VSS straps 10.2 mA. A 10 um strap across the block has 0.0145 ohm/sq x 2,740.80 um / 10 um =
3.97 ohm, and fed at both ends with its load spread evenly it drops I x R / 8 at its middle, 4.5 mV (0.37%)
on VDD and 5.0 mV (0.42%) on VSS. A crossing of a 2.2 um TopMetal1 strap and a 10 um strap takes one column of
five TopVia2 cuts (0.5 um enclosure, 1.06 um cut spacing), good for 50 mA, against at most 0.3 mA that an
even crossing carries. At the kit's minimum TopMetal2 width of 2 um a crossing holds one cut and a strap drops
five times as much, about 2% on VSS, which would leave the chip almost nothing of the 3%. Each strap end
carries about 5 mA against the 160 mA that TopMetal2 allows at 10 um. The 125 MHz revision should draw about
4% more, by the ratio of the clocks, which these margins cover.

The static drop may reach 3% of the supply on each rail, 36 mV at 1.2 V, for the block and the chip together,
since their drops add. The block's share was measured by the sign-off command's static IR analysis at the
power of the sustained workload in the functional mode at the typical corner, with each rail held at its
supply at the crossings above and nowhere else (run r47). The drop along the TopMetal1 straps between your
crossings is part of these figures. The table gives the 120 MHz revision. The 125 MHz revision's drop is in
`The 125 MHz revision`_.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Block drop, fed at the crossings
     - 0.834 mV (0.070%)
     - 1.030 mV (0.086%)
   * - Current a crossing
     - 0.004 to 0.53 mA
     - 0.035 to 0.81 mA
   * - Most loaded chip strap, at y
     - 13.7 mA, 1,441.05 um
     - 20.9 mA, 1,541.05 um
   * - Its drop along TopMetal2, fed at both ends
     - 7.1 mV (0.59%)
     - 9.2 mV (0.77%)

The load is not even. The band along the north edge draws the most, and the top VSS strap, which also serves
the 172 um of TopMetal1 above it, carries twice the mean current. The block's worst points lie in that band
too, near (1,093, 1,504) um on VDD and (812, 1,509) um on VSS. The strap drops in the table are worked out by
hand from the current that the analysis gave each crossing, treated as point loads on a strap fed at both
ends. The sign-off analysis does not contain TopMetal2 or TopVia2. The largest crossing current, 0.81 mA,
drops 0.36 mV across its five cuts, and the TopMetal1 and TopVia1 shapes next to the crossings carry at most
0.49 mA and 0.08 mA, far below their limits. Metal1 to Metal4 and their vias were not checked against their
current limits.

Taking the worst of each part, the block and your straps over it use 1.03 mV + 9.2 mV + 0.36 mV, about 10.6 mV
or 0.88% of the supply, and about 11.0 mV at 125 MHz if the currents rise with the clock. That leaves about
25.0 mV (2.1%) on each rail for your grid from the pads to the block's west and east edges and for the TopVia2
of your own straps elsewhere. Of the 3% the block's own grid takes 0.086% at 120 MHz, so about 2.9% a rail is
left for the chip's grid and TopVia2 as a whole.

Clocks
------

Each clock has one tree, built from its pin, which is on the south edge for ``clk`` and on the north edge
for ``pclk``. The SRAM clock pins hang on the ``clk`` tree with the registers. The limits are an insertion
delay of at most 2.7 ns at the slow corner and a skew of at most 0.6 ns over all ``clk`` sinks at every
corner, because the sorter and the formatter share ``clk`` with the block without retiming and you balance
all three.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - ``clk`` latest (insertion)
     - ``clk`` earliest
     - ``clk`` skew
     - ``clk`` mean at registers
     - ``pclk`` mean at registers
     - Run
   * - slow_1p08V_125C
     - 2.002 ns
     - 1.605 ns
     - 0.396 ns
     - 1.921 ns
     - 0.924 ns
     - r50
   * - typ_1p20V_25C
     - 1.305 ns
     - 1.006 ns
     - 0.299 ns
     - 1.259 ns
     - 0.598 ns
     - r50
   * - fast_1p32V_m40C
     - 0.915 ns
     - 0.677 ns
     - 0.238 ns
     - 0.885 ns
     - 0.415 ns
     - r50

The latest and earliest arrivals and the skew come from the project's own clock check (``make
check-clock-tree``), over all 21,207 ``clk`` sinks with the eight SRAM clock pins, each arrival taken midway
between its early and late value on the flow's extracted wires. The earliest sink at every corner is an SRAM
clock pin, which is clocked early on purpose (the plan, section Clock tree). The mean arrivals come from the
sign-off command, over the registers alone, without SRAMs and clock gates (r50). How far the ports' registers
lie from the means, and how far the two sources' extractions differ, was measured on r47's layout: within
0.265 ns of the ``clk`` mean and 0.009 ns of the ``pclk`` mean at every corner, and at the typical and fast
corners the sign-off command placed some port registers up to about 0.12 ns later than the own check's
latest sink. Neither was measured again on r50's layout.

To balance the three blocks, deliver ``clk`` to this block's pin earlier than to the neighbors' registers
by the block's mean arrival at the corner that you balance at. Whatever offset remains between that mean
arrival and the neighbors' register clocks comes straight out of the port budgets below.

Port budgets
------------

A budget is the part of the clock period that the chip may spend outside the block. Every budget counts
from the mean clock arrival at the block's registers in the table above, not from the clock pin. An input
budget is the latest time after that clock edge at which the data may arrive at the pin, and an output
budget is the time before the next such edge by which the outside must have the data. The earliest arrival
of an input, and the hold time that the outside needs on an output, are both 0 on every port. The budgets
assume that every input is driven by sg13g2_buf_2 and that every output drives 15 fF. Every input pin but
the clocks' drives exactly one buffer inside the block.

The hand-off constraints give the same budgets as plain delays from the clock pins. They assume a mean
``clk`` latency from the pin to the registers of 1.983 ns at slow, 1.235 ns at typical and 0.807 ns at fast,
and a ``pclk`` latency of 0.958, 0.610 and 0.410 ns, in the 120 MHz and the 125 MHz revision (Hand-off views,
section Port budgets and clock latency). These come from the flow's extraction, which reads the ``clk`` mean
0.08 to 0.09 ns earlier than the sign-off command's at each corner, and the check of the views holds every
port's slack with them within 0.15 ns below and 0.005 ns above the block's own.

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 14 14 14

   * - Ports
     - Clock
     - Budget
     - 120 MHz
     - 125 MHz
     - Edge
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - input 40%
     - 3.334 ns
     - 3.200 ns
     - west, east
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk``
     - output 45%
     - 3.750 ns
     - 3.600 ns
     - west, east
   * - ``viol_ready``
     - ``clk``
     - input 55%
     - 4.584 ns
     - 4.400 ns
     - north
   * - ``viol_valid``, ``viol_data``
     - ``clk``
     - output 55%
     - 4.584 ns
     - 4.400 ns
     - north
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - input 9.0 ns
     - 9.000 ns
     - 9.000 ns
     - north
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output 9.0 ns
     - 9.000 ns
     - 9.000 ns
     - north
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - input and output 40%
     - 3.334 ns
     - 3.200 ns
     - south
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - input and output 40%
     - 8.000 ns
     - 8.000 ns
     - south

The percentages are of the ``clk`` period (8.333 ns, or 8.000 ns in the 125 MHz revisions) or the ``pclk``
period (20 ns), rounded up to the picosecond. The violation stream has the larger budget because its buffer
lies farther away, and its ready returns over the same distance. The scan ports are idle in the functional
mode but stay wired to the chain ends, so they keep a budget there too. ``scan_en`` and ``test_mode`` are
held at 0 in the functional mode and are not timed in it. The reset inputs have no budget (see `Resets`_). In
the scan shift mode every port, the resets, ``scan_en`` and ``test_mode`` included, has 16.0 ns each way, 40%
of 40 ns, against ``clk`` or ``pclk``.

In r50 the 120 MHz revision meets every budget at every corner in both modes. Its worst functional setup slack
over all paths is +0.091 ns at the slow corner, and its worst hold slack +0.082 ns at the fast corner. The
125 MHz revision's slacks against the 125 MHz column are in `The 125 MHz revision`_.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 32 32

   * - Reset
     - Edge
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - south
     - ``clk``
     - Active low, asynchronous, at once
     - Through a two-stage synchronizer, so two ``clk`` edges after the pin rises
   * - ``presetn``
     - north
     - ``pclk``
     - Active low, asynchronous, at once
     - Through a two-stage synchronizer, so two ``pclk`` edges after the pin rises

Either reset may be asserted and released alone at any time, and a reset of one domain never disturbs the
other (the interface specification, section Resets). Releasing both in the same cycle is allowed. Each
release needs its own clock running, since the synchronizer counts its edges.

After a core reset the block takes shots only once the core holds the limits, and the limits come from the
APB side. So ``in_ready`` stays low after ``rst_n`` is released until ``presetn`` has been released too, with
``pclk`` running, and the limits have crossed. At start-up, release both resets in either order, and write
the limits through APB after ``presetn`` is released. Every limit write makes the core finish the shots that
it holds with the old set before it takes the new one, with ``in_ready`` low meanwhile.

In the functional mode the reset inputs carry no input delay, and their paths to the synchronizers are bounded
at 8.0 ns with no hold check. In test mode the synchronizers are bypassed, so both resets reach the flops at
once, and in the scan shift mode they are timed like the other ports, with recovery and removal at 40 ns.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 31 31

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 8.333 ns (120 MHz), 8.000 ns (125 MHz) in ``aquifer_dcf_eco125`` and ``aquifer_dcf_compact125``
     - 20 ns (50 MHz), asynchronous to ``clk``
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

Hold ``scan_en`` and ``test_mode`` at 0 in functional use. Offer no shots while ``test_mode`` is high, and
clear the window afterwards by an assertion of ``rst_n`` or by a shot that starts a new field (the interface
specification, section Test mode, which also gives what the resets and APB do in test mode). While ``scan_en`` is high, every flop shifts, the clock gates outside the interval tree are open
and the SRAM enables are held off, so a shift never writes a memory. ``test_mode`` opens the interval tree's
clock gates and bypasses both reset synchronizers. Keep ``rst_n`` and ``presetn`` high while you shift,
because in test mode they clear the flops directly.

Every one of the 21,539 functional flops is a scan flop (sg13g2_sdfrbpq_1) that shifts on the rising edge of
its clock. The derivative's 100 spare flops are on no chain (see `Differences from the 125 MHz revision`_).
There are eight chains, stitched by location after the first global placement. No chain crosses a clock
domain, none ends on the first stage of a synchronizer, and none inverts, so a pattern comes out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 29 29

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - ``clk``
     - 3,028
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``clk``
     - 3,028
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``clk``
     - 3,028
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``clk``
     - 3,028
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``clk``
     - 3,028
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``clk``
     - 3,028
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``clk``
     - 3,028
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``pclk``
     - 343
     - ``scan_in[7]``
     - ``scan_out[7]``

The lengths are those of the stitch report of r47, and the project's own scan check traced the same lengths
in the final netlist and shifted a pattern through every chain, with both clocks at 40 ns on the same edges.
A full load therefore takes 3,028 shift cycles, 121.1 us at 25 MHz. The shift mode met its timing
in r47 with a setup slack of +7.083 ns at the slow corner and a hold slack of +0.083 ns at the fast corner.

Only the shift is a timed mode. A capture cycle, with ``scan_en`` low and ``test_mode`` high, is in neither
mode's constraints, so its timing has not been checked, and the project has generated no test patterns.

Revisions and clock rates
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 12 30

   * - Revision
     - Sign-off configuration
     - ``clk``
     - ``pclk``
     - Status
   * - ``aquifer_dcf``
     - ``signoff/aquifer_dcf.toml``
     - 8.333 ns (120 MHz)
     - 20 ns
     - SIGNOFF FAIL in r50, on its cell count alone. Not signed off while the failing directed runs are left
       out of its bench
   * - ``aquifer_dcf_eco125``
     - its own, with the base limits at 8.000 ns
     - 8.000 ns (125 MHz)
     - 20 ns
     - SIGNOFF FAIL in r50, on its cell count alone (the 120 MHz netlist)
   * - ``aquifer_dcf_compact125``
     - its own, with the 125 MHz limits in a die of at most 4,000,000 um\ :sup:`2`
     - 8.000 ns (125 MHz)
     - 20 ns
     - SIGNOFF OPEN in r51 (the sign-off run again on r50's layout), on its cell count alone, a pending item

The writer allows 2.5 ``clk`` cycles a shot at both rates, that is 48 Mshot/s at 120 MHz and 50 Mshot/s at
125 MHz. The interface specification, section Record order and timing, gives the block's cycles per 1,000
shots on the sustained workload and its bound of 36 cycles from acceptance to the first record, which is
300 ns at 120 MHz and 288 ns at 125 MHz.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ID at 0x000 first. It reads 0x41444346 in every revision and tells you that the block is Aquifer-DCF.
Then read 0x024.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read of 0x024
     - Revision
   * - ``apb_pslverr``, data 0
     - ``aquifer_dcf`` or ``aquifer_dcf_eco125``
   * - 0x00000001, no error
     - ``aquifer_dcf_compact125``, STEPPING 1

The register's access rules are in the interface specification, section Registers.

The 125 MHz revision
~~~~~~~~~~~~~~~~~~~~

The ECO revision is made from the routed database of the base revision by timing ECO rounds that only
resize cells and insert buffers. The RTL, the SRAMs, the flops and the clock tree stay frozen, and all rounds
together may add, resize or move at most 4% of the base database's standard cells, counting logic and clock
tree cells but no fill, tap, decap or antenna diode cells. Each round is proved equivalent to the frozen RTL
and signed off with a configuration of its own. Its limits are those of the base revision with ``clk`` at
8.000 ns and a setup uncertainty of 0.24 ns, under the same insertion cap of 2.7 ns and skew limit of
0.6 ns. The configuration names the base routed database as frozen and holds the logic, the clock tree, the
ports, the pins and the outline to it.

So the ECO revision drops into the same place as the base revision, with the same outline, the same pins and
the same clock tree. Its logic is proved equal to the same RTL, so it behaves the same in cycles, and only
the time per cycle changes. Two rounds make it (the plan, section Rounds). In r50 the revision meets every
timing, layout and frozen check with the clock tree unchanged, and ends SIGNOFF FAIL on the cell count of its
netlist, which is the 120 MHz one (see Known limits and open items).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 125 MHz (r50)
     - 120 MHz (r50)
   * - Sign-off verdict
     - SIGNOFF FAIL, on the cell count
     - see `Revisions and clock rates`_
   * - Worst setup slack, func, slow
     - +0.058 ns
     - +0.091 ns
   * - Worst hold slack, func, fast and slow
     - +0.080 ns, +0.303 ns
     - +0.082 ns, +0.303 ns
   * - ``clk`` insertion at slow, skew at slow, typical, fast (own check)
     - 2.002 ns, 0.396, 0.299, 0.238 ns
     - 2.002 ns, 0.396, 0.299, 0.238 ns
   * - Power on the sustained workload, typical
     - 100.8 mW
     - 96.8 mW
   * - Static IR drop, VDD and VSS
     - 0.095%, 0.089%
     - 0.092%, 0.086%
   * - Compare points left to random simulation in the comparison with the RTL
     - 76 of 66,642
     - 75 of 66,642
   * - Standard cells added, resized, moved since the base, by the rounds' own count
     - 25, 508, 558, so 947 cells (0.77% of 123,766); 0.974% by the sign-off command's count
     - 

The clock tree is frozen, so the 125 MHz port budgets count from the same arrivals as the 120 MHz ones do.

LATE shots
----------

While ``out_ready`` and ``viol_ready`` stay high, the first record of every shot leaves at most 36 ``clk``
cycles after the shot was accepted. The block keeps this bound by giving up on a shot whose dose check, or
the storing of its cut, cannot finish by its deadline. Such a shot is passed on unchecked, as it came, and
is reported on the violation stream with the reason LATE, with 15 neighbors and a dose of 0 (the interface
specification, section Violation record). Its sequence number in the record tells you which shot it was.
Shots with many neighbors that miss the block's cache are the usual case. The cache looks up one shot at a
time and reads one missed neighbor from the window a cycle, so the shots behind a shot with two or more misses
reach the lookup late, and LATE shots come in runs (run r18).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Workload
     - Shots
     - LATE
     - Share
     - Run
   * - Sustained workload of the plan, both readies high
     - 4,000
     - 42
     - 1.05%
     - r50

A LATE shot is not checked against its neighbors, so an overdose in it is neither cut nor reported as
OVERDOSE. When the
formatter holds ``out_ready`` low, or the violation buffer holds ``viol_ready`` low, the bound does not
apply, and shots wait instead.

Derivative in a smaller outline
-------------------------------

``aquifer_dcf_compact125`` is the block for the cost-reduced chip, in a slot of at most
4,000,000 um\ :sup:`2`. Its logic is that of the RTL with the REVISION register added (the plan, section
REVISION tie cells). It runs ``clk`` at 8.000 ns with every limit of the 125 MHz revision, and its ports, their
edges and their order on each edge are those of the 120 MHz and 125 MHz layouts. Every layer is new, laid out
from synthesis in its own outline (the plan, section Derivative in a smaller outline). The figures below come
from run r50, whose derivative meets setup and misses the cell ceiling (see Known limits and open items).

.. figure:: images/compact125_routed.png
   :width: 560

   The routed derivative of run r50, with its input port buffers, drawn
   as the layout above. Its SRAMs keep their corners and orientations in the smaller core.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Item
     - Value
     - Run
   * - Die
     - 2,520.96 x 1,583.82 um (3.993 mm\ :sup:`2`), origin at the lower left corner
     - r50
   * - Core (the rows)
     - 2,500.80 x 1,561.14 um, from (10.08, 11.34) um
     - r50
   * - Utilization
     - 63.2% at the floorplan, 75.1% after routing
     - r50
   * - Setup and hold slack at 8.000 ns
     - +0.036 ns at slow; +0.011 ns hold at fast
     - r50
   * - ``clk`` insertion and skew, slow (own check)
     - 2.277 ns and 0.350 ns, against 2.002 ns and 0.396 ns in the 120 MHz revision
     - r50
   * - Power on the sustained workload, typical
     - 99.5 mW
     - r50

The derivative's level-7 SRAM starts at the core's west edge, and the channel above it is open only at its
east end, so a clock net from that channel to sinks south of the SRAM is routed round the SRAM's end. The
clock tree is built on estimates across the SRAMs, and such nets ran 1.4 to 2.3 mm, which put twelve capture
flops of tree level 8 0.13 ns after every other sink: 0.733 ns of skew at the slow corner in r47. The finish
stage therefore evens out the routed clock tree on the slow corner's extracted wires to a skew of 0.3 ns,
and gives the two buffers that every sink shares their built sizes back, which keeps the insertion delay
under its cap. In r48 that brought the skew at slow from 0.733 ns to 0.415 ns. In r50 the routed tree
measured 0.412 ns; the first round of evening brought it to 0.349 ns and was kept, and the second and third
were undone. The own check reads 0.350 ns at slow, 0.236 ns at typical and 0.168 ns at fast, with an
insertion delay of 2.277 ns.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins have the shapes, layers and spacing rules of `Pins`_. The derivative's west, north and south edges are
shorter between its macros, so the pins there keep their order at closer spacing. The east pins keep
their places of the 120 MHz layout. The positions below are pin centers along their edge, from the final DEF
of r50.

.. list-table::
   :header-rows: 1
   :widths: 12 44 9 17 18

   * - Edge
     - Ports
     - Pins
     - From (um)
     - To (um)
   * - west
     - ``in_data[79:0]``, ``in_ready``, ``in_valid``
     - 82
     - 479.64
     - 1,246.14
   * - east
     - ``out_data[79:0]``, ``out_ready``, ``out_valid``
     - 82
     - 361.62
     - 607.74
   * - north
     - APB, violation stream, ``pclk``, ``presetn``
     - 117
     - 799.68
     - 1,721.28
   * - south
     - ``clk``, ``rst_n``, scan ports, ``test_mode``
     - 20
     - 799.68
     - 1,721.28

``make handoff HANDOFF_REVISION=aquifer_dcf_compact125`` writes the derivative's views, and its abstract
gives each pin's place.

Supply of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The TopMetal1 straps keep their width, pitch and offsets over the smaller core: 33 VDD straps from x
61.48 um to 2,480.68 um and 33 VSS straps from x 23.68 um to 2,442.88 um, every 75.6 um. Your TopMetal2 straps
keep their 10 um width and 200 um pitch for each net and are centered on the derivative's height, so they lie
at y 91.91 um + n x 200 um for VDD (n = 0 to 7) and at y 191.91 um + n x 200 um for VSS (n = 0 to 6). Each
net then has one strap less than over the 120 MHz outline, since the next one would lie outside the die.
The crossings give 264 VDD and 231 VSS feed points, which ``signoff/aquifer_dcf_compact125.toml`` lists and
``make supply-feed-compact125`` writes from ``flow/chip_feed_compact125.tcl``. With these, sign-off finds a
static drop of 1.30 mV (0.108%) on VDD and 0.98 mV (0.082%) on VSS.

Differences from the 125 MHz revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- REVISION at 0x024 reads 1 (the interface specification, section Registers).
- The clock tree is its own, so the port budgets of the hand-off constraints count from a mean ``clk``
  arrival of 2.058 ns at the slow corner, where the 125 MHz revision's count from 1.983 ns. Take the
  derivative's own constraints and timing models.
- Each REVISION bit comes from a tie cell of its own (``revision_bit0_tie`` to ``revision_bit3_tie``) through a
  multiplexer of its own, so a later metal-only change sets any bit by moving one wire to a tie cell of the
  other kind.
- Each input port whose first gate would lie more than 400 um inside drives a buffer (``port_buffer*``,
  ``sg13g2_buf_4``) just inside the core instead, 103 of the 144 input ports, so an input pin's load is one
  gate and a short wire. The 125 MHz revision keeps its port wires. Take the pin capacitances from the
  derivative's own timing models (the plan, section Input port buffers).
- The derivative holds 100 groups of 15 spare cells (1,500 spares), fixed in place before detailed
  placement, with every spare input tied and every output open. The 100 spare flops are on no scan chain and
  no clock tree, so the chains and their lengths are those of `Test mode and scan`_. Every spare instance
  name starts with ``spare_`` and then names its group. A logic cell outside the channels has a group within
  140.4 um, and one in a channel within 235.5 um (the plan, section Spare cells).

Routing trial of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trial-compact125`` runs the trial of `Routing trial`_ on the derivative's abstract: a top of 3,021.12 x
2,084.46 um with the block at (250.08, 250.32) um, the derivative's own TopMetal2 straps (264 VDD and 231 VSS
vias onto its pins), and a cell and a diode beside each of the 301 top pins. In run r50 it passed every
criterion: global routing without overflow, detailed routing with 0 violations, 301 of 301 block pins reached,
0 places within spacing of the obstructions, the router's antenna check with 305 diodes, the 301 placed ones
and 4 added by repair, and 0 markers in both the kit's antenna deck and its stricter copy.

.. image:: images/compact125_trial_east_edge.png
   :alt: The derivative's trial top along the block's east edge, with the shot output pins and their wires

The picture shows the trial top along the derivative's east edge (shaded), where the 82 shot output pins keep
the places of the full-size layout, drawn by ``make trial-compact125`` in run r47.

Known limits and open items
---------------------------

- The design is not signed off. The directed runs ``dense_alone``, ``dense_cached_eight``,
  ``suspect_pair_late_ahead``, ``stored_cached_second_stack``, ``stored_cached_offsets``,
  ``stored_cached_spread``, ``stored_cached_boundary`` and ``stored_cached_beside`` fail, and the sign-off configurations leave them
  out of their bench because the mutant and coverage checks need every run to pass. ``dense_alone`` shows
  close small shots that are not dose-checked, and ``stored_cached_spread`` and ``stored_cached_boundary``
  stored shots over cached pieces whose slots lie under more tree words than the tree holds, most of them
  LATE (the plan, section Word cache).
- The netlists of run r50 have more logic cells than the ceiling of 93,000: 93,137 in the 120 and 125 MHz
  revisions and 93,689 in the derivative, synthesized at 8.0 ns.
- The derivative of run r50 meets setup by 0.036 ns and hold at the fast corner by 0.011 ns. Global
  placement leaves the ports out and does not hold the input unit to its pins, and in run r49 it put the
  input unit's compare of a new field 2.3 mm from the shot input pins, 0.401 ns short at the slow corner.
- The routing trials used the 125 MHz abstract and the derivative's. The 120 MHz abstract has the same
  outline, pins and obstructions as the 125 MHz one, and its view check passes, but it was not routed to.
- The drop along your TopMetal2 straps and across TopVia2 is worked out by hand from the sign-off
  analysis' crossing currents, not measured. Metal1 to Metal4 and their vias were not checked against
  their current limits.
- The own clock check and the sign-off command disagree at the typical and fast corners by up to about
  0.12 ns, as described under `Clocks`_.
- At the fast corner the SRAMs are timed with the kit's 1.32 V, -55 C views, the nearest to the cells'
  -40 C corner.
- Capture cycles in test mode are not timed, and no test patterns exist.
- Parts of ``aquifer_dcf`` and ``aquifer_dcf_eco125`` made from the layouts of release 1.0, which later
  releases keep, give the first piece of a cut the right-edge tag of its whole shot. Where that piece is the
  part left of the overlap, its window slot can stay taken longer than the interface's 32 cycles, and
  WINDOW_FULL can come one slot early for each such cut (the design review, row 53). Software cannot tell
  such a part from one built from this tree's RTL, which gives every piece its own tag, because their
  registers read the same.
- DRC ran without the extra rule sets of the kit's deck.
- Four mutants survive the mutation check of every revision's sign-off in runs r47 to r50, mutants 5 and 7 of the
  whole block's 30 and mutants 96 and 106 of the control draw's 20. The first three make the same changes as
  survivors 6, 25 and 94 of the design review, row 90, which were reasoned, not proved, to leave the ports
  unchanged on the RTL before the word cache. For 25 (mutant 7) that reasoning rested on level 7's last read
  at age 19, which is now 23, so it no longer holds. Mutant 106 inverts a compare of the level-7 parent list for
  cached words. The unit bench ``interval_tree`` fails on it in its case "held pair at the sixth
  entry", where the tree names one parent twice and loses another, but the sign-off's mutation check runs
  only the block's benches, and no run at the block's ports has shown it.
- Sign-off's comparison of the final netlist with the RTL leaves some compare points to random simulation in
  every revision (`The 125 MHz revision`_). Only the equivalence checker's separate proofs of the ECO round's
  netlist and of the derivative's final netlist are complete (runs r47 to r50).
- Some directed cases of the top bench accept LATE where the search reads extra words (the design review,
  rows 5 and 28).
- Dense shots that lie close together in y without overlapping, within one or two 2,048-unit bands of y, are
  mostly passed on as LATE or NEIGHBORS, because the macro levels of the neighbor search cannot tell them
  apart (the plan, section Search).
- This tree's RTL takes a four-piece split every four cycles and a two-piece split every two, the east link's
  rate (the plan, section Latency bound). Parts of release 1.4, built from the RTL of commit fd1ccea, take
  them at 11.0 and 5.5 cycles a shot in the directed run ``split_run``. In a dense mix of overlapping splits
  and cuts offered at the full input rate, this tree's RTL can therefore give more LATE shots. In a scratch
  trial in the simulator, one seed gave 375 of 400 shots LATE on the RTL of commit 0bcba38 and 294 on that of
  fd1ccea. No committed test runs such a mix.
- In the derivative's four channels between facing SRAMs a logic cell can lie up to 235.5 um from the
  nearest spare group, so a metal-only fix there needs a longer wire than elsewhere.
- Global routing leaves 1,269 tracks over the router's adjusted capacity on 668 gcell edges in the 120 MHz
  layout and 502 tracks on 345 gcell edges in the derivative at its first pass (run r50). Detailed routing
  clears them, and the routing and DRC checks pass.
