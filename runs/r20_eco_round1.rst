r20: ECO round 1 and the whole sign-off at 125 MHz
===================================================

Round 1 ran on a copy of the routed r16 layout (``make eco`` on commit 9578711, 8 threads). Registers, clock
gates, macros and the 5,319 clock nets with their drivers were held untouched. The repair sized up and
buffered on the slow corner's extracted wires, then mended hold on the fast corner's, and the router wired
the changed nets again with no violation left.

A first trial let the repair rebuffer in bulk. One step added 659 buffers and resized 1,880 cells for a
gain of 0.007 ns, and the round ended with 684 buffers, 1,995 resized cells (988 of them made smaller) and
2,665 moved ones, 4.21% of the base against the limit of 4%. A second trial with sizing alone stopped at
-0.005 ns, because the worst cache path starts at a register output loaded with 0.062 pF that only a buffer
can relieve. The round that stands sizes up and buffers a few cells at a time, with no downsizing:

.. code-block:: text

   timing: slow setup worst -0.162      (flow's extraction, before the round)
   timing: slow setup worst 0.015       (after the round)
   timing: fast hold worst 0.097
   touched: added 12, removed 0, resized 55, moved 140
   touched: PASS 183 cells touched, 0.16% of the base against 4.00%
   equiv: PASS eco_round1: build/eco/round1.v is equivalent to the RTL (6 s)

The whole sign-off of the revision (``signoff run signoff/aquifer_dcf_eco125.toml --record``) passed on the
second try. The first ended FAIL on power and IR drop alone, because the workload run kept the bench's
120 MHz clock. The configuration now passes ``+period_ns=8.0`` to the workload run.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 164 s
   PASS  frozen       5 of 5 items passed, 339 s
   PASS  power        4 of 4 items passed, 424 s
   PASS  ir           2 of 2 items passed, 532 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_eco125: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, sign-off at 8.0 ns
     - Base layout (r19)
     - Round 1
   * - Setup slack, func, slow
     - -0.130 ns, 30 endpoints
     - +0.020 ns
   * - Worst setup path
     - u_tree.entry_x[2] to level5_parents[7]
     - u_window.queue_room to u_allocator.slot_mark[142]
   * - Hold slack, fast and slow
     - +0.076 ns, +0.257 ns
     - +0.076 ns, +0.257 ns
   * - Cells added, resized, moved (frozen check)
     - 
     - 12, 55, 140 (0.18%)
   * - Nets rerouted
     - 
     - 1,814
   * - Power on the workload, typical
     - 93.7 mW at 8.333 ns (r16)
     - 97.5 mW at 8.0 ns
   * - IR drop, VDD and VSS
     - 0.064%, 0.065% (r16)
     - 0.066%, 0.068%
   * - Clock insertion at slow, skew at slow, typical, fast (own check)
     - 2.249 ns, 0.437, 0.259, 0.159 ns (r16)
     - 2.250 ns, 0.438, 0.260, 0.160 ns

The own checks of the revision pass: the clock check at every corner (``make check-clock-tree-eco``) and the
scan shift through all eight chains of the final netlist (``make scan-check-eco``). The frozen check found no
change to the logic, the clock tree, the ports, the pins or the outline. The setup margin is thin. The flow's
own extraction reads about 0.005 ns below sign-off's here, and the worst paths left are the window
allocator's slot marks and the dose checker's key comparison, a chain of about 40 complex gates that the
library has in one size only. A second round was not run.
