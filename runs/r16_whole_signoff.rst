r16: whole sign-off on the clock-gated RTL
==========================================

Every stage ran from an empty build folder on the RTL of commit 5b8d582, in which every unit loads its
enabled registers through clock gates: ``make gds``, ``make routed-picture``, then ``signoff run
signoff/aquifer_dcf.toml --record`` (``build/signoff/full``) and ``make signoff-own``. Synthesis to GDS took
about 100 seconds on 8 threads and each sign-off run 13 to 14 minutes. The extra rule sets of the kit's deck were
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

A clean rebuild with both fixes still failed one item. Ports that placement had already buffered against long
wires were left alone by the port buffering after the tree, and setup repair then moved loads onto two of
them:

.. code-block:: text

   FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: in_data[71], in_data[72]

Every input port net but the clocks' is now held to its one buffer from the tree on (commit 655ec44), and
antenna repair may still add diodes to them. The bench cases merged in ec5b928 raised the mutant check to 27
of 30, so the pending list was emptied.

The layout was built a third time from an empty folder, on the RTL of 5b8d582 and the bench of ec5b928, and
signed off:

.. code-block:: text

   PASS  size         2 of 2 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        42 of 42 items passed, 153 s
   PASS  lvs          14 of 14 items passed, 628 s
   PASS  drc          3 of 3 items passed, 746 s
   SIGNOFF PASS aquifer_dcf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - slow
     - typical
     - fast
   * - Setup, ``func``
     - +0.193 ns
     - +1.880 ns
     - +2.534 ns
   * - Hold, ``func``
     - +0.257 ns
     - +0.172 ns
     - +0.076 ns
   * - Setup, ``shift``
     - +7.100 ns
     - +7.458 ns
     - +7.658 ns
   * - Hold, ``shift``
     - +0.302 ns
     - +0.172 ns
     - +0.076 ns

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - first layout
     - second layout
     - third layout
   * - Setup slack, ``func``, slow
     - +0.235 ns
     - +0.301 ns
     - +0.193 ns
   * - Hold slack, worst corner
     - +0.039 ns
     - +0.060 ns
     - +0.076 ns
   * - Worst SRAM output load
     - 66.1 fF
     - 38.4 fF
     - 38.8 fF
   * - Ports on logic
     - 1
     - 2
     - 0
   * - Mutants caught, whole block
     - 24 of 30
     - 24 of 30
     - 27 of 30
   * - Power on the workload, typical
     - 92.84 mW
     - 92.89 mW
     - 93.70 mW

The second layout was not from an empty folder: its placement predates the corrected views, which the
placement stage read without rerunning. Commit 85261da moved the views into the settings that every stage
sums. The third layout's worst setup path at the slow corner runs from the tree's entry register to a
level-5 parent register, and its worst hold at the fast corner from the rule stage's sequence number into
the shot input's scan data pin.

The die is 2,670.7 x 1,682.1 um and the core 2,650.6 x 1,659.4 um, 51.9% at the floorplan and 63.5% after
routing, with 112,004 placed cells. Static IR drop is 0.064% on VDD and 0.065% on VSS, from ideal supplies
on the 35 TopMetal1 pin shapes of each rail. Coverage is 99.0% of lines and 97.0% of branches, and the
mutant check catches 27 of 30 on the whole block and 14 of 20 in the control draw (70%, its bar). The
gate-level runs pass from three random starts and from all ones on both netlists. DRC ran 590 rules with no
marker, and the extra rule sets were left out.

The project's own checks passed on the third layout (``make signoff-own``): the floorplan and scan check,
the clock tree (slow insertion 2.249 ns, skew 0.437 ns slow, 0.259 ns typical, 0.159 ns fast, over every
clk sink with the SRAM clock pins), the scan shift through all eight chains of the final netlist (20,757
flops), and the four-state check.

``make signoff`` then ran once on a fresh clone of commit 63513ae, from an empty build folder. It rebuilt
every stage, ran the sign-off command and the own checks in 15 minutes, and gave SIGNOFF PASS again, with
the record check comparing its figures to ``runs/signoff.csv`` (18 of 18 within 2%).

The block is signed off at 120 MHz. The 125 MHz ECO has not started.
