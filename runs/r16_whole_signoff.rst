r16: whole sign-off on the clock-gated RTL
==========================================

Every stage ran from an empty build folder on the RTL and bench of commit 5b8d582, in which every unit loads
its enabled registers through clock gates: ``make gds``, ``make routed-picture``, then ``signoff run
signoff/aquifer_dcf.toml --record`` (``build/signoff/full``) and ``make signoff-own``. Synthesis to GDS took
about 100 seconds on 8 threads and the sign-off run 14 minutes. The extra rule sets of the kit's deck were
left out, as at a release of a block of this size.

The first layout of this RTL failed two sign-off items, and everything else passed:

.. code-block:: text

   FAIL  structure    constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": viol_data[31]
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst u_window.u_main_ram.g_512x64.u_macro/A_DOUT[35] 66.1 fF (at most 64)
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: in_data[66]

Bit 31 of a violation record is always 0 by the record format, and the RTL no longer keeps it in a flop, so
the output is constant. It is listed under ``[[allow]]`` with that reason (commit f22cace).

The flow's own limit report listed all 384 outputs of the six 64-bit SRAMs as over their limit, with a limit
of 0. The layout platform's views of those SRAMs give ``max_capacitance : "6.4e-14"``, a value in farads in a
library whose unit is the picofarad, so repair could never meet it and skipped those nets, while sign-off
holds them to 64 fF. The kit's views of the 16-bit SRAMs give 0.064 and were repaired normally. The flow now
reads copies of the platform views with the limit in picofarads (commit 209d27a). Placement slack at the slow
corner rose from -0.036 to +0.255 ns with the SRAM outputs repaired.

The buffer of ``in_data[66]`` had been removed by setup repair after the tree, and hold repair then hung a
delay cell beside the logic on the port net. The input buffers are now marked so that repair keeps them.

With both fixes the layout was built again from an empty folder and signed off:

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
   OPEN  mutants      1 of 2 items passed, 137 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  electrical   19 of 19 items passed, 161 s
   PASS  slack        42 of 42 items passed, 168 s
   PASS  lvs          14 of 14 items passed, 738 s
   PASS  drc          3 of 3 items passed, 825 s
   SIGNOFF OPEN aquifer_dcf (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - slow
     - typical
     - fast
   * - Setup, ``func``
     - +0.301 ns
     - +1.831 ns
     - +2.441 ns
   * - Hold, ``func``
     - +0.226 ns
     - +0.126 ns
     - +0.060 ns
   * - Setup, ``shift``
     - +7.112 ns
     - +7.466 ns
     - +7.663 ns
   * - Hold, ``shift``
     - +0.234 ns
     - +0.136 ns
     - +0.060 ns

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - first layout
     - rebuilt layout
   * - Setup slack, ``func``, slow
     - +0.235 ns
     - +0.301 ns
   * - Hold slack, worst corner
     - +0.039 ns
     - +0.060 ns
   * - SRAM output load, worst
     - 66.1 fF
     - 38.4 fF (a 16-bit SRAM)
   * - Power on the workload, typical
     - 92.84 mW
     - 92.89 mW
   * - Cell area
     - 2,186,170 um2
     - 2,189,413 um2

The worst setup path at the slow corner now runs from ``in_valid`` to the shot counter, and the worst hold
at the fast corner is between two entries of the cut table. The die is 2,670.7 x 1,682.1 um and the core
2,650.6 x 1,659.4 um, 51.9% at the floorplan and 63.5% after routing. Static IR drop is 0.060% on VDD and
0.069% on VSS, from ideal supplies on the 35 TopMetal1 pin shapes of each rail. Coverage is 99.0% of lines
and 96.9% of branches. The gate-level runs pass from three random starts and from all ones on both
netlists.

The project's own checks passed: the floorplan and scan check, the clock tree (slow insertion 2.241 ns, skew
0.464 ns slow, 0.270 ns typical, 0.158 ns fast, over every clk sink with the SRAM clock pins), the scan shift
through all eight chains of the final netlist (20,757 flops), and the four-state check.

The mutant check stays open at 24 of 30 caught on the whole block, two short of its bar. Its survivors are
listed in ``signoff/pending`` and need sharper bench cases. The 125 MHz ECO has not started.
