Hand-off views
==============

Chip integration takes the block as a set of views that make builds from the final layout of each revision.
They are written under ``build/handoff/REVISION/`` and are never committed. There are three revisions:
``aquifer_dcf`` at 120 MHz, ``aquifer_dcf_eco125`` at 125 MHz and
``aquifer_dcf_compact125``, the derivative in a smaller outline (the integration notes, section Derivative in
a smaller outline). The fixed, spare-cell, metal-only and second stepping revisions are not built by this
tree, and their views are built at commit d21a9d9. The cell is named ``aquifer_dcf`` in every revision, and
each Liberty library is named after its revision and corner (for example
``aquifer_dcf_eco125_fast_1p32V_m40C``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``aquifer_dcf.gds``
     - Merged GDS of the final layout with the drawn cells and SRAMs
   * - ``aquifer_dcf.lef``
     - Abstract with the outline, the signal pins on their edges and layers with their antenna figures, the
       VDD and VSS straps on TopMetal1 as supply pins, and obstructions over the whole outline on Metal1 to
       Metal5 but for a channel at each signal pin
   * - ``aquifer_dcf_CORNER.lib``
     - Timing model of the ``func`` mode at slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
   * - ``aquifer_dcf.v``
     - Netlist without fill cells and antenna diodes, for simulation and equivalence
   * - ``aquifer_dcf_physical.v``
     - Netlist with every cell, which the parasitics match
   * - ``aquifer_dcf_CORNER.spef``
     - Parasitics of the finish stage's extraction, with the rules' capacitance scaled by 1.12 at slow, 1.0
       at typical and 0.88 at fast
   * - ``aquifer_dcf_MODE_CORNER.sdc``
     - Constraints of the ``func`` or ``shift`` mode at one corner, which read no other file

Building the views
------------------

``make handoff-all`` builds and checks the views of all three revisions. It builds a revision's layout first
where it is missing, and puts the timing round's script, the common ECO settings and procedures, the repair
hook and the round's touched-cell count against the 120 MHz layout in
``build/handoff/aquifer_dcf_eco125/eco/``. You build one revision with ``make handoff``, the 120 MHz one from
``build/flow`` by default, the 125 MHz one from ``build/eco`` with
``make handoff HANDOFF_REVISION=aquifer_dcf_eco125`` and the derivative from ``build/compact125/eco`` with
``make handoff HANDOFF_REVISION=aquifer_dcf_compact125``. A revision is defined in ``flow/handoff.mk`` by its layout folder
and its ``clk`` period alone (8.333 ns for the 120 MHz revision, 8.0 ns for the other two), and the
constraints take the setup uncertainty from the period. ``make handoff-check`` checks the views of the same
revision, and ``make handoff-check-faults`` shows that check failing on planted bad views.

Each timing model is written in a run of its own with only its corner loaded, from the ``func``
constraints without ``set_driving_cell``, so that the drive of the clock port is not counted into every arc.
The ``shift`` mode has constraints but no timing model.

In run r49 (``make signoff`` on a clean checkout of commit 261e9d7, brought to 10121d1 before its sign-off
chains started) the view chain took these times for all three revisions, beside the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Command
     - Time
   * - ``make handoff-all``, views and checks
     - 1,592 s
   * - ``make handoff-check-faults-all``
     - 46 s

Pin access and antenna figures
------------------------------

The abstract closes Metal1 to Metal5 over the whole outline, because the block's own wiring fills those
layers, and leaves one channel open at each signal pin. A channel is the pin's rectangle on the pin's own
layer, widened on every side by 0.24 um and run out to the edge that the pin touches. 0.24 um is the Metal3
and Metal4 spacing to a wide shape at a parallel run of 1 to 10 um, so a wire of your router that runs in
along the pin keeps its spacing to the obstruction whatever the obstruction's width. The layer's minimum
spacing is 0.21 um. Where two pins lie 0.84 um apart, the obstruction between their channels is a 0.16 um
tooth. Nothing else is open, and no layer above Metal5 carries an obstruction, because the block puts only
its supply straps there.

Each signal pin that connects to a cell inside the block carries the antenna figures that the abstract
writer computes from the layout, for your router to add to its own wire. An input gives the gate area that
its net reaches and the layer through which it reaches it, the partial metal and cut areas of the block's
wire on each layer, and the cumulative area ratios inside the block. An output gives the diffusion area of
its driver. The nine inputs that the interface specification has the block ignore (``apb_paddr[1:0]``,
``apb_pwdata[31:28]`` and ``in_data[2:0]``) connect to nothing inside, so they carry no figures, and your
wire to them is judged against your own driver alone.

``make handoff`` also writes the abstract of release 1.0, closed over every pin, as
``work/aquifer_dcf_closed.lef``. Only the routing trial reads it, to see a top fail on it.

Port budgets and clock latency
------------------------------

The block's own constraints count each port budget from the mean clock arrival at the registers, through a
reference register that the sign-off command's budget procedures pick. The hand-off constraints give plain delays from the clock
ports instead. The build measures the mean arrival on the final layout with the corner's parasitics, and
the generator ``scripts/handoff_sdc.tcl`` derates it as the clock paths are (0.95 early, 1.05 late). An input's delay is its budget plus the late
arrival for setup and plus the early arrival for hold. An output's delay is its budget less the early
arrival for setup and less the late arrival for hold.

The budgets therefore assume these latencies from the clock port to the registers. You state them to the
top, whose clock tree must reach the block's clock port this much earlier than the registers at the other
end of each link for the budgets to hold. Both modes gave the same figures in run r49, and so did the 125 MHz
revision, whose clock tree is frozen. The derivative's own figures are in its constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 16 22

   * - Corner
     - ``clk`` mean
     - ``clk`` early to late
     - ``pclk`` mean
     - ``pclk`` early to late
   * - slow_1p08V_125C
     - 1.700 ns
     - 1.615 to 1.785 ns
     - 1.051 ns
     - 0.998 to 1.104 ns
   * - typ_1p20V_25C
     - 1.062 ns
     - 1.009 to 1.115 ns
     - 0.656 ns
     - 0.623 to 0.689 ns
   * - fast_1p32V_m40C
     - 0.706 ns
     - 0.671 to 0.741 ns
     - 0.435 ns
     - 0.413 to 0.457 ns

Checking the views
------------------

The check compares each view with the layout it came from. Its figures are those of the 120 MHz revision in
run r49, in which the check passed on all three revisions and failed on each of its planted views.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Check
     - What is compared
     - Tolerance
     - Largest gap
   * - Abstract
     - Size, every pin's direction, layer and rectangles, and the obstructions, against ``final.odb``
     - exact
     - none
   * - Pin access
     - No obstruction on a signal pin's layer within that layer's minimum spacing of the pin or of its way
       to the edge, and the layer closed everywhere else, apart from the pin channels widened by a track
       pitch
     - exact
     - none
   * - Antenna figures
     - Every signal pin that connects inside the block carries the metal area on its own layer, and the
       gate area of its net with the cumulative ratio or the diffusion area, equal to the layout's
     - 0.001 um2
     - none
   * - Constraints
     - Only plain constraints, no variable or sourced file, and every exception under its reason
     - exact
     - none
   * - Budgets
     - Worst setup and hold slack at each port with the hand-off constraints against the block's own, on
       ``final.odb`` with the corner's parasitics, in both modes
     - 0.27 ns below, 0.005 ns above
     - 0.085 ns below (slow, ``scan_out[0]``), 0.003 ns above (slow, ``apb_pwdata[11]``)
   * - Timing models
     - Worst setup and hold slack at each port and the clock-to-output of each output, each model in a
       wrapper against ``aquifer_dcf_physical.v`` with the corner's parasitics, with the same constraints
     - 0.05 ns
     - 0.034 ns (slow hold, ``apb_paddr[2]``)

The hand-off budgets may show less slack than the block's own, because from the clock port they lose the
clock reconvergence credit that a path gets for the tree it shares with the reference register. That credit
is the spread of the early and late derates (0.10) times the shared path, at most 0.27 ns under the
insertion cap of 2.7 ns, which is the check's tolerance below. In r48, with a tolerance of 0.15 ns, the
derivative's ``scan_out[3]`` failed the check on this credit alone, 0.165 ns. The budgets show more only by
the rounding of their delays and the reference register's distance from the mean.

The models carry each corner's own clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Model
     - Routed netlist
   * - slow_1p08V_125C
     - 1.647 to 4.436 ns
     - 1.646 to 4.432 ns
   * - typ_1p20V_25C
     - 1.006 to 2.665 ns
     - 1.005 to 2.663 ns
   * - fast_1p32V_m40C
     - 0.653 to 1.665 ns
     - 0.652 to 1.663 ns

``rst_n`` and ``presetn`` are listed misses of the model check. A model folds the clock tree into the setup
of these inputs, while their ``set_max_delay -ignore_clock_latency`` gives the netlist no such credit, so the
model shows 1.48 ns (``rst_n``) and 0.97 ns (``presetn``) more slack than the netlist at slow. Take the reset
inputs' 8.0 ns bound from the netlist and parasitics, not from the model.

``make handoff-check-faults`` plants nine bad views from ``tests/cases/`` and two missing ones, and each
is caught. The derivative gets one bad view more, an abstract without the partial metal areas of its pins.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Planted view
     - Failure
   * - Abstract turned by 90 degrees
     - size 1723.680 x 2741.280 um against a die of 2741.280 x 1723.680 um
   * - ``in_valid`` on Metal4
     - pin ``in_valid`` lacks its Metal3 shape
   * - VSS pin left out
     - pin VSS is missing
   * - Metal3 closed again along the west edge
     - pin ``in_data[0]`` on Metal3 has an obstruction within 0.210 um of it or of its way to the edge
   * - ``in_valid`` without its antenna figures
     - pin ``in_valid`` lacks its Metal3 metal area, its cumulative ratio and the layout's gate area of
       0.3146 um2
   * - Constraints that source the sign-off budget procedures
     - ``source`` is no plain constraint
   * - Reset bound without its reason
     - ``set_max_delay`` has no written reason above it
   * - Shot input budget without the clock latency
     - ``in_data[10]`` setup slack 4.996 ns against 3.211 ns with the block's own constraints
   * - Slow model given as the fast one
     - clock-to-output 1.589 to 4.375 ns against 0.652 to 1.663 ns, 285 ports outside 0.05 ns
   * - Missing model, missing abstract
     - cannot read the file

Not covered
-----------

The figures above are the 120 MHz revision's, of run r49. In run r50 the views of all three revisions passed
the same check with the same tolerances, with the reset inputs again their only listed misses, and the table
gives r50's largest gaps of the 125 MHz revision and the derivative.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Revision
     - Budgets, largest gap
     - Timing models, largest gap
   * - ``aquifer_dcf_eco125``
     - 0.089 ns below (slow, ``apb_prdata[0]``), 0.001 ns above (slow)
     - 0.041 ns (slow hold, ``apb_paddr[4]``)
   * - ``aquifer_dcf_compact125``
     - 0.096 ns below (slow, ``scan_out[7]``), 0.001 ns above (slow)
     - 0.038 ns (slow hold, ``apb_penable``)

The derivative's views are those of its layout of r50, which meets setup at sign-off by 0.036 ns.

The netlist without physical-only cells is not timed, because the parasitics name the antenna diodes that it
leaves out (five in the 120 and 125 MHz layouts, 234 in the derivative).

``make signoff`` builds and checks the views of all three revisions, with the planted views of each, in its
view chain. The derivative buffers each input port whose first gate lies far inside its core (the plan,
section Input port buffers), because a timing model gives such a pin the whole capacitance of its wire, and
its arcs drift from the routed netlist as the wire grows.
