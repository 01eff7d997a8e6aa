r06: placement of the three-lane netlist
========================================

The CI steps ran on a clean clone of commit c657592 with an empty home folder (``.ci/run``, 9 minutes
22 seconds on 8 threads). Every step but the bench passed: synthesis, floorplan, scan swap, power grid,
global placement, scan stitch, detailed placement, the floorplan check and its planted faults, the
equivalence proof of the placed netlist and its planted fault, the four-state check, the scan shift check
and the early sign-off run.

.. code-block:: text

   floorplan: core 2767.20 x 1731.24 um, aspect 1.598, utilization 51.9%
   scan: 21699 flops swapped for sg13g2_sdfrbpq_1
   scan: chain 0 on clk, 3051 flops (chains 1 to 5 the same, chain 6 3052, chain 7 on pclk 341)
   worst slack max -0.151
   tns max -0.733
   check_floorplan: core 2767.20 x 1731.24 um, aspect 1.598, cells 2280189 um2, macros 604059 um2,
   utilization 54.5%
   SIGNOFF PARTIAL aquifer_dcf (not signed off): 3 passed (exceptions, constrained, sdc)

The slack is that of the layout tool at the slow corner with 5% OCV, the setup uncertainty and ideal
clocks. It lies within the 5% of the period that the placement stage allows (-0.42 ns).

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Path
     - Slack (ns)
     - Cause
   * - window main SRAM (A_DOUT[42]) to ``u_window.read_main[42]``
     - -0.151
     - 6.75 ns clock-to-output of the 512x64 macro at slow, then 0.16 pF of wire on a ``buf_1``
   * - window main SRAM to ``read_main`` bits 11, 13, 15, 5, 7, 58, 18, 20, 16
     - -0.122 to -0.001
     - the same
   * - ``u_cache.lane_select[14]`` to ``u_dose.lanes[1].u_lane.box_height[7]``
     - +0.101
     - lane select fan-out, then the overlap box's carry chain

Ten endpoints fail, all on the capture flops of the window's read data. The macro leaves 1.6 ns for the
wire and the setup time, so these flops must sit beside the macro's output pins. That is the next fix of
the placement, before the clock tree adds its skew to these paths.
