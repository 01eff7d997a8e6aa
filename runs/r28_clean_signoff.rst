r28: make signoff from a clean checkout, release 1.1
====================================================

``make signoff`` ran on a fresh clone of commit f7a1341 with an empty build folder and an empty home folder,
on 8 threads. It rebuilt every stage of the 120 MHz layout, the ECO round of the 125 MHz revision and the
functional ECO and timing round of the fixed revision ``aquifer_dcf_fix125``, and ran the whole sign-off of
all three configurations one after another, each followed by the project's own checks. Beside them it
checked the feed points of all three layouts, built and checked the hand-off views of all three revisions
with their planted faults, ran the routing trial of the 125 MHz abstract, and ran the fixed revision's new
cases on release 1.0. Every step passed. The run took 173 minutes (10,380 s): the three sign-off runs took
31, 36 and 34 minutes, the fixed revision's bench runs 20, its cases on release 1.0 36 (most of it the
four-state run of the 1.0 netlist), the hand-off views 15, and the routing trial 53, its two antenna decks
side by side.

.. code-block:: text

   signoff run signoff/aquifer_dcf.toml --out build/signoff/full
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1842 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dcf: 31 passed; not applicable: frozen, rebuilt, levels
   === check-floorplan, check-floorplan-final, check-clock-tree, scan-check-final, xcheck, xcheck-final: passed

   signoff run signoff/aquifer_dcf_eco125.toml --out build/signoff/eco125
   PASS  frozen       5 of 5 items passed, 799 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_eco125: 32 passed; not applicable: rebuilt, levels
   === check-floorplan-eco, check-floorplan-eco-fault, check-clock-tree-eco, scan-check-eco, xcheck-eco: passed

   signoff run signoff/aquifer_dcf_fix125.toml --out build/signoff/fix125
   PASS  bench        16 of 16 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 370 s
   PASS  slack        42 of 42 items passed, 473 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  frozen       5 of 5 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 844 s
   PASS  rtl          7 of 7 items passed, 1311 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  lvs          14 of 14 items passed, 1879 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_fix125: 32 passed; not applicable: rebuilt, levels
   === check-floorplan-fix125, check-floorplan-fix125-fault, check-clock-tree-fix125, scan-check-fix125,
       xcheck-fix125, fix125-bench-runs, fix125-equiv-release, fix125-equiv-release-fault,
       fix125-touched-fault: passed
   === fix125-shows-fault: passed in 2184 s

   supply_feed: PASS every configuration holds the feed points of every layout
   handoff_check: PASS aquifer_dcf
   handoff_check: PASS aquifer_dcf_eco125
   handoff_check: PASS aquifer_dcf_fix125
   === supply-feed-faults, handoff-check-faults-all: passed
   === trial-all: passed in 3189 s

   signoff: every sign-off run and every step passed
   make signoff took 10379.75 s

The lock check compared the locked limits of the 120 MHz configuration. The 125 MHz and the fixed
configurations include limits files of their own, the fixed one a copy of the 125 MHz one that differs only
in the touched-cell goal, so their lock checks note that they include no locked file. The record check of the
fixed revision compared its 19 figures with the rows that r27 wrote to ``signoff.csv``.

The fixed revision
------------------

The functional stage and the timing round gave the same lines as in r27, cell for cell:

.. code-block:: text

   fix125: 32 piece multiplexers at the far-edge adder
   fix125: added 52 cells
   fix125: 52 cells legalized, the farthest 13.5 um from its place
   fix125: 139 nets routed again
   fix125: patch router: number of violations = 0.
   fix125: rebuffer26988 sized from sg13g2_inv_2 to sg13g2_inv_4
   fix125: 2 nets routed again
   fix125: round1 router: number of violations = 0.
   touched: added 52, removed 0, resized 1, moved 0
   touched: PASS 53 cells touched, 0.05% of the base against 1.00%
   touched: added 64, removed 0, resized 56, moved 140
   touched: PASS 236 cells touched, 0.21% of the base against 4.00%

Sign-off's frozen check counts 52 cells added, 0 removed, 1 resized, 0 moved and 173 nets whose wiring differs
from the 125 MHz layout, against the 141 nets that the two stages gave the router. The 32 nets between the two
counts were not traced one by one; the router may also move the wires of nets beside the ones that it routes
again. The goal ``eco_touched_percent`` reads 0.047321% against 1%.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure, sign-off of r28
     - 120 MHz
     - 125 MHz
     - Fixed revision
   * - Setup slack, ``func``, slow
     - +0.1927 ns
     - +0.0205 ns
     - +0.0229 ns
   * - Setup slack, ``func``, fast
     - 
     - 
     - +2.4581 ns
   * - Hold slack, ``func``, slow and fast
     - +0.2566, +0.0760 ns
     - +0.2572, +0.0761 ns
     - +0.2572, +0.0761 ns
   * - Setup and hold slack, ``shift``
     - 
     - 
     - +7.1004 ns slow, +0.0761 ns fast
   * - Static drop at the chip's feed, VDD and VSS
     - 0.070%, 0.074%
     - 0.073%, 0.077%
     - 0.073%, 0.077% (0.878, 0.920 mV)
   * - Power on the workload, typical
     - 93.7 mW
     - 97.5 mW
     - 97.6 mW
   * - Logic cells, flops
     - 
     - 
     - 85,184, 20,757
   * - Clock insertion and skew at slow; skew at typical and fast
     - 
     - 
     - 2.251 ns, 0.438 ns; 0.260 ns, 0.159 ns
   * - Router violations, DRC markers, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - Bench; coverage, lines and branches; mutants, whole block and control
     - 
     - 
     - 16 items pass; 99.0%, 97.1%; 90%, 90%

Every figure of the fixed revision equals the one of r27 to the digits given there. The figures of the two
release 1.0 revisions equal those of r26.

Tests and proofs of the fixed revision
--------------------------------------

``make fix125-bench-runs`` ran all 13 bench runs with the slot check on the patched RTL, ``first_piece``
among them, and all passed. ``make fix125-shows-fault`` repeated the failures on release 1.0:

.. code-block:: text

   fix125: first_piece fails on the RTL of release 1.0 with the slot check: ERROR expiry hold: slot 50 is
           not free by cycle 240, more than 32 cycles after the sweep passed its far x column 20 at cycle 209
   fix125: first_piece_full fails on the RTL of release 1.0 at its ports: ERROR first_piece_full: shot 513
           reported WINDOW_FULL with at most 511 pieces held by the expiry rule and 0 slots of later shots
   fix125: first_piece_full fails on the 125 MHz netlist of release 1.0: ERROR first_piece_full: shot 513
           reported WINDOW_FULL with at most 511 pieces held by the expiry rule and 0 slots of later shots
   fix125: PASS every new case fails on release 1.0

In this run the equivalence checker disproved the fixed netlist against the RTL of release 1.0:

.. code-block:: text

   equiv: verdict: NOT-EQUIVALENT (exit 1)
   equiv: PASS fix125_release: build/fix125/layout/final.v differs from build/equiv/reference/ref.v, by a disproof (744 s)
   fix125: the disproof shows the difference at u_tree.u_level8_ram.g_256x64.u_macro.A_DIN[48]
   equiv: verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 20 compare points seem
          to differ and 0 are not decided
   equiv: fix125_release_registers: 20 registers differ, listed in build/fix125/layout/release_points.txt
   fix125: PASS the fixed netlist is not proved equal to release 1.0 and differs from it at the 20 tag port
           registers of the fix alone

The checker's report gives a run of 2,636 clock frames after which the two designs write different data to the
level-8 tree SRAM (bit 48, in the y field of a tree node), and marks the witness as incomplete. That point is
not a register of the fix: the register-by-register comparison with the 1.0 netlist, in which every point was
decided, finds a different next state at the 20 registers of the expiry scanner's tag port alone
(``write_pending``, ``write_slot[0..8]``, ``write_value[0..9]``). Every other register, each of the 149
outputs and each of the 1,870 SRAM pins compared has the same next-state function in both netlists, so the
difference at the tree SRAM follows from those 20 over the run, for example where a slot freed earlier goes to
a later shot whose tree path then differs; the run itself was not replayed in simulation. In r27 the same
proof ended with no answer twice, at 762 s and 799 s of the 900 s budget. The search is bounded by wall time,
so whether it reaches a disproof can depend on the machine's load, and the check accepts either outcome as
long as the register comparison decides every point (see the README, Open).

``make fix125-equiv-release-fault`` caught both planted cases: the fixed netlist with one NAND made a NOR
differs at 1,504 registers, and the 1.0 netlist itself is proved equal to the 1.0 RTL (exit 0, 13 s).
``make fix125-touched-fault`` caught the layout that exceeds the touched-cell limit.

The own checks pass on the fixed layout: clock insertion 2.251 ns and skew 0.438 ns at slow, 0.260 ns at
typical and 0.159 ns at fast; the floorplan and scan rules on the routed layout, and their failure on the
copy with a cut chain; the scan shift through all 8 chains and 20,757 flops; the four-state check after
reset. The hand-off views of the fixed revision carry the ECO scripts, the RTL patch and both touched counts,
and the view check passes on them and fails on each planted view.

Not run: the routing trial on the fixed revision's abstract, whose pins and outline the frozen check holds
to those of the 125 MHz abstract that the trial routed, and whose obstructions the view check compares with
the layout.
