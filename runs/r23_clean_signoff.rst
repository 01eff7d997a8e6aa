r23: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit 81a4ae6 with an empty build folder, on 8 threads. It rebuilt
every stage of the 120 MHz layout, the ECO round of the 125 MHz revision and its equivalence proof, drew the
layout picture, ran the whole sign-off of both configurations with the project's own checks after each, and
built and checked the hand-off views of both revisions with the check's planted faults. It took 62 minutes,
of which the two sign-off runs took 19 and 20. The redrawn picture equals the committed one byte for byte.

Commit 81a4ae6 added the routed mode of the floorplan check and the four-state check of both final
netlists to the own checks; the design, constraints and flow are those of the release runs r22. The same
``make signoff`` had run once before on commit d093fe0, without those checks, with the same figures.

.. code-block:: text

   signoff run signoff/aquifer_dcf.toml --out build/signoff/full
   PASS  slack        42 of 42 items passed, 299 s
   PASS  lvs          14 of 14 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dcf: 30 passed; not applicable: lock, frozen, rebuilt, levels
   === check-floorplan, check-floorplan-final, check-clock-tree, scan-check-final, xcheck, xcheck-final: passed

   eco: round1: touched: added 12, removed 0, resized 55, moved 140
   touched: PASS 183 cells touched, 0.16% of the base against 4.00%
   equiv: PASS eco_round1: build/eco/round1.v is equivalent to the RTL (8 s)
   signoff run signoff/aquifer_dcf_eco125.toml --out build/signoff/eco125
   PASS  frozen       5 of 5 items passed, 499 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_eco125: 31 passed; not applicable: lock, rebuilt, levels
   === check-floorplan-eco, check-floorplan-eco-fault, check-clock-tree-eco, scan-check-eco, xcheck-eco: passed

   handoff_check: PASS aquifer_dcf
   handoff_check: PASS aquifer_dcf_eco125
   === handoff-check-faults: passed

The lock check was not applicable, because the clone lay outside the working tree that holds the locked
limits; CI and the release runs r22 compared them. Every figure below equals the one recorded before it, to
the digits that the README gives.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 120 MHz
     - 125 MHz
     - recorded before
   * - Setup slack, ``func``, slow
     - +0.193 ns
     - +0.020 ns
     - r16, r20
   * - Hold slack, ``func``, slow and fast
     - +0.257, +0.076 ns
     - +0.257, +0.076 ns
     - r16, r20
   * - Setup and hold slack, ``shift``, slow and fast
     - +7.100, +0.076 ns
     - +7.100, +0.076 ns
     - r16
   * - Logic cells, flops, placed cells
     - 84,706, 20,757, 112,004
     - 84,706, 20,757, 112,016
     - r16, r20
   * - Utilization after routing
     - 63.5%
     - 63.5%
     - r16
   * - Cells added, resized, moved by the ECO; rerouted nets
     - 
     - 12, 55, 140; 1,814
     - r20
   * - Touched cells against the 4% (sign-off; own count of distinct cells)
     - 
     - 0.18%; 183, 0.16%
     - r20
   * - Clock insertion, skew at slow (``make check-clock-tree``, ``-eco``)
     - 2.249, 0.437 ns
     - 2.250, 0.438 ns
     - r16, r20
   * - Skew at typical and fast
     - 0.259, 0.159 ns
     - 0.260, 0.160 ns
     - r16, r20
   * - Static IR drop, VDD and VSS
     - 0.064%, 0.065%
     - 0.066%, 0.068%
     - r16, r20
   * - Power on the workload, typical
     - 93.7 mW
     - 97.5 mW
     - r16, r20
   * - Router violations, DRC markers, LVS, antenna nets
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - r16, r20
   * - Bench runs; cycles per 1,000 shots, latency, LATE shots
     - 11 of 11; 2,467, 36, 50
     - 11 of 11; 2,467, 36, 50
     - r17, r18
   * - Coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.0%
     - r17
   * - Mutants caught, whole block and control
     - 90%, 90%
     - 90%, 90%
     - r18
   * - Floorplan and scan rules on the routed layout
     - pass, 8 chains, 20,757 flops
     - pass, 8 chains, 20,757 flops
     - new
   * - Four-state check on the final netlist
     - pass
     - pass
     - new
   * - Hand-off check
     - pass
     - pass
     - the hand-off views document

The routed mode of the floorplan check leaves fill, decap and antenna cells out of the utilization, which
it reports (57.6% on both layouts; sign-off's 63.5% is its own measure, which this check does not
reproduce) and does not judge, since that rule belongs to the placed layout. It follows scan chains through the hold delay cells that repair put on them, and failed
on the ECO layout with one scan data pin cut off its chain (``make check-floorplan-eco-fault``). The
model's LATE count of 42 and the LATE causes of r18 were not rerun. Not run: the kit's extra DRC rule sets
and the density check, as in every run of this block.
