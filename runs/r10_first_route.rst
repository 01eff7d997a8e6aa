r10: first routed layout
========================

The netlist was synthesized with ``make BUILD=build/pd synth`` from the RTL of commit b55bc05 with
``LANES = 3`` (the value that c657592 committed later), and taken through the new stages with the layout
scripts of commit 53ebcfc: clock tree, routing, fill and GDS. Placement gave the same core as r02's scripts
(2,767.20 x 1,731.24 um, 51.9% at the floorplan) and a worst slack of -0.151 ns with ideal clocks, on the
window's SRAM read path.

The clock tree reached the clk sinks between 1,690.6 and 2,023.5 ps (skew 332.9 ps, largest slew at a
register 103.8 ps), hold repair inserted 694 buffers, and global routing left 147 gcell edges over their
derated capacity by 193 tracks, each with free tracks. Detailed routing ended with 0 violations and the
antenna check found 0 nets. The log lines are in ``tools/logs/r10_route.txt``.

The tree of ``clk`` has 21,366 sinks and 4,164 buffers in up to 12 levels. The SRAM clock pins hang on
leaf buffers of the register tree and come 0.26 to 0.48 ns before the latest register at the slow corner.
The global route leaves no edge without free tracks, and the detailed route ended with no violation in
about 20 s. The final layout holds 129,699 instances (8 SRAMs, 83 antenna diodes, 448 delay cells) beside
181,655 fill cells, at 61.9% of the core.

The whole sign-off run (``build/signoff_full``) then read this layout. Setup and hold pass in ``func`` at
every corner, with less slack than the router's own extraction, because sign-off takes the slow corner's
capacitance 12% above the rules:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Router's extraction
     - Sign-off
   * - Setup, slow, ``func``
     - +0.134 ns
     - +0.048 ns
   * - Hold, slow, ``func``
     - +0.123 ns
     - +0.165 ns
   * - Hold, fast, ``func``
     - +0.050 ns
     - +0.030 ns

The layout's own failures were these:

.. code-block:: text

   fail port_buffers: 222 ports meet logic with no buffer or pad between
   fail removal/shift/slow_1p08V_125C: -0.19839 ns, rst_n to u_core_reset.u_release.stage_first$_DFF_PN0_/RESET_B
   fail setup/shift/slow_1p08V_125C: -12.824 ns, rst_n to u_crossing.u_core_reset_sync.stage_first$_DFF_PP0_/D

The flow repaired the functional mode alone, so the shift mode's removal check on the core reset
synchronizer was never seen. The setup miss in shift is a constraint fault: the reset ports carry the shift
mode's 16 ns input delay, and the 8 ns bound between ``clk`` and ``pclk`` then starts after it. No layout
can meet it, and a longer bound is barred by the limits. Routing, antennas, grid, placement, LVS, clocks
and the constraint checks passed. The kit's DRC deck had found no marker in its front-end, back-end and well
rules and in four of its six extra rule sets after 150 minutes; the last two extra sets were still running
when this record was written, so DRC is not yet judged. The bench, gate simulation, power and drop failed on the RTL's latency
(first records 37 cycles after acceptance), which this layout does not change. Run r11 adds port buffers
and shift-mode hold repair.
