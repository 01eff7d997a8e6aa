r26: make signoff from a clean checkout, release 1.0.1
======================================================

``make signoff`` ran on a fresh clone of commit beb8920 with an empty build folder, on 8 threads. It rebuilt
every stage of the 120 MHz layout and the ECO round of the 125 MHz revision, ran the whole sign-off of both
configurations with the chip's TopMetal2 feed and the project's own checks after each, checked the feed
points against both layouts, built and checked the hand-off views of both revisions with the new pin
channels and antenna figures, planted the bad views in both, and ran the routing trial with its faults.
Every step passed. The run took 175 minutes, of which the two sign-off runs
took 36 and 39, the hand-off views of both revisions 12, and the two antenna decks of the trial, side by side,
52 and 58. Other runs shared the machine, so every time is longer than in r23 and r25.

.. code-block:: text

   signoff run signoff/aquifer_dcf.toml --out build/signoff/full
   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1654 s
         note: static, with ideal supplies: VDD at the 315 points of power.sources; VSS at the 280 points of power.sources
   PASS  lvs          14 of 14 items passed, 1933 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dcf: 31 passed; not applicable: frozen, rebuilt, levels
   === check-floorplan, check-floorplan-final, check-clock-tree, scan-check-final, xcheck, xcheck-final: passed

   signoff run signoff/aquifer_dcf_eco125.toml --out build/signoff/eco125
   PASS  frozen       5 of 5 items passed, 1285 s
   PASS  ir           2 of 2 items passed, 1757 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_eco125: 32 passed; not applicable: rebuilt, levels
   === check-floorplan-eco, check-floorplan-eco-fault, check-clock-tree-eco, scan-check-eco, xcheck-eco: passed

   supply_feed: PASS both configurations hold the feed points of both layouts
   handoff_lef: PASS size, 301 signal pins, 2 supply pins and obstructions as in the layout, every signal
                pin reachable, antenna figures on every connected pin
   handoff_check: PASS aquifer_dcf
   handoff_check: PASS aquifer_dcf_eco125
   === supply-feed-faults, handoff-check-faults-all: passed

   trial: PASS global routing (overflow 0)
   trial: PASS detailed routing (0 violations)
   trial: PASS router antenna check (0 violations, 303 diodes)
   trial: PASS connection (301 of 301 block pins reach their top pins)
   trial: PASS obstruction clearance (0 places closer than the spacing)
   trial: PASS kit antenna deck (0 markers, 0 beyond 1 times the limit off the block's own nets)
   trial: PASS strict antenna deck (0 markers, 0 beyond 1.1 times the limit off the block's own nets)
   trial: PASS open abstract
   trial: closed abstract caught, obstruction clearance (301 places closer than the spacing)
   trial: trial_cut_wire caught, connection (300 of 301 block pins reach their top pins)
   trial: trial_antenna_marker caught, strict antenna deck (1 markers, 1 beyond 1.1 times the limit ...)
   === trial-all: passed in 3528 s

The lock check compared the locked limits this time, since the clone lay beside them. Both sign-offs
read the feed points (the notes above), and their drops equal those of r24. Every figure below equals the
one recorded before it, to the digits that the README gives.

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
   * - Cells added, resized, moved by the ECO; own count of distinct cells
     - 
     - 12, 55, 140; 183, 0.16%
     - r20
   * - Clock insertion, skew at slow
     - 2.249, 0.437 ns
     - 2.250, 0.438 ns
     - r16, r20
   * - Static IR drop with the chip's feed, VDD and VSS
     - 0.070%, 0.074% (0.844, 0.884 mV)
     - 0.073%, 0.077% (0.878, 0.920 mV)
     - r24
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
   * - Coverage, lines and branches; mutants caught, whole block and control
     - 99.0%, 97.0%; 90%, 90%
     - 99.0%, 97.0%; 90%, 90%
     - r17, r18
   * - Hand-off check; planted bad views caught
     - pass; 11 of 11
     - pass; 11 of 11
     - r23 (9 views then)
   * - Feed points, VDD and VSS
     - 315, 280
     - 315, 280
     - r24
   * - Routing trial of the 125 MHz abstract: overflow, router violations, pins connected, diodes, deck markers
     - 
     - 0, 0, 301 of 301, 303, 0 and 0
     - r25

Not run: the routing trial of the 120 MHz abstract, and the decks of the trial on the closed abstract,
which is judged up to the trace since r25.
