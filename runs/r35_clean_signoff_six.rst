r35: make signoff of six revisions from a clean checkout, release 1.3
=====================================================================

``make signoff`` ran on a fresh clone of commit 7075999 with an empty build folder and an empty home folder.
It rebuilt every stage of all six revisions, the derivative ``aquifer_dcf_compact125`` with its input port
buffers among them (run r34), in 781 s, and then ran the whole sign-off of the six configurations, two runs
at a time on 7 cores each, each run followed by the project's own checks and the revision's further steps.
Beside them it checked the feed points of all six layouts with their faults, built and checked the hand-off
views of all six revisions with their planted faults, ran the routing trials of the 125 MHz and the
derivative's abstracts, and ran the fixed revision's cases on release 1.0. Every step passed, and no run was
killed. The run took 171 minutes (10,233 s), builds included. Memory in use peaked at 38.3 GB of the
machine's 47 GB, sampled every 30 s, at 6,630 s, while the kit's antenna deck of the derivative's trial (11.1 GB)
ended beside the fixed revision's sign-off and the metal-only revision's steps.

.. code-block:: text

   signoff: views started at 781 s
   signoff: release started at 781 s
   signoff: compact125 started at 781 s
   signoff: spare125 started at 2482 s
   signoff: metal125 started at 3982 s
   signoff: fix125 started at 5602 s
   signoff: full started at 7103 s
   signoff: eco125 started at 8603 s
   signoff: views PASS in 5854 s
   signoff: release PASS in 1643 s
   signoff: compact125 PASS in 1692 s, SIGNOFF PASS aquifer_dcf_compact125: 32 passed; not applicable: rebuilt, levels
   signoff: compact125-steps PASS in 337 s
   signoff: spare125 PASS in 1471 s, SIGNOFF PASS aquifer_dcf_spare125: 32 passed; not applicable: rebuilt, levels
   signoff: spare125-steps PASS in 286 s
   signoff: metal125 PASS in 1618 s, SIGNOFF PASS aquifer_dcf_metal125: 32 passed; not applicable: rebuilt, levels
   signoff: metal125-steps PASS in 1776 s
   signoff: fix125 PASS in 1352 s, SIGNOFF PASS aquifer_dcf_fix125: 32 passed; not applicable: rebuilt, levels
   signoff: fix125-steps PASS in 1444 s
   signoff: full PASS in 1468 s, SIGNOFF PASS aquifer_dcf: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: full-steps PASS in 254 s
   signoff: eco125 PASS in 1364 s, SIGNOFF PASS aquifer_dcf_eco125: 32 passed; not applicable: rebuilt, levels
   signoff: eco125-steps PASS in 251 s
   signoff: make signoff took 10233 s
   signoff: every chain passed

Every record check found all of its figures in ``runs/signoff.csv`` within 2% (derivative 18, spare 20,
metal-only 18, fixed 19, 120 MHz 18, 125 MHz 19). The derivative's figures are those that r32 recorded
without the port buffers; with them its power is 0.17% higher and its setup slack 0.01 ps lower.

Sign-off figures
----------------

From each run's ``report.json``: worst slack in the functional mode, setup at slow and hold at slow and
fast; the shift mode's setup at slow and hold at fast; static drop on VDD and VSS; power on the workload.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 16 16 16

   * - Revision
     - Setup, slow
     - Hold, slow and fast
     - Shift
     - Drop VDD, VSS
     - Power
   * - ``aquifer_dcf``
     - +0.1927 ns
     - +0.2566, +0.0760 ns
     - +7.100, +0.0760 ns
     - 0.070%, 0.074%
     - 93.7 mW
   * - ``aquifer_dcf_eco125``
     - +0.0205 ns
     - +0.2572, +0.0761 ns
     - +7.100, +0.0761 ns
     - 0.073%, 0.077%
     - 97.5 mW
   * - ``aquifer_dcf_fix125``
     - +0.0229 ns
     - +0.2572, +0.0761 ns
     - +7.100, +0.0761 ns
     - 0.073%, 0.077%
     - 97.6 mW
   * - ``aquifer_dcf_spare125``
     - +0.0085 ns
     - +0.2572, +0.0761 ns
     - +7.100, +0.0761 ns
     - 0.073%, 0.077%
     - 97.6 mW
   * - ``aquifer_dcf_metal125``
     - +0.0085 ns
     - +0.2554, +0.0761 ns
     - +7.100, +0.0761 ns
     - 0.073%, 0.077%
     - 97.6 mW
   * - ``aquifer_dcf_compact125``
     - +0.0918 ns
     - +0.2786, +0.0829 ns
     - +6.738, +0.0829 ns
     - 0.073%, 0.099%
     - 95.2 mW

The derivative's setup slack at fast is +2.412 ns. Its sign-off reads a clock insertion of 1.623 ns and a
skew of 0.286 ns at slow; the own clock check reads 1.692 ns and 0.346 ns at slow, 0.207 ns of skew at
typical and 0.128 ns at fast. Its routed utilization is 71.5%, and it has 84,979 logic cells and 20,757
flops. Coverage is 99.0% of lines and 97.0% (120 MHz and 125 MHz) or 97.1% (the others) of branches, and
90% of mutants are caught in the whole block and in the control, in every revision.

Own checks and further steps
----------------------------

Every chain's own checks passed. On the derivative: the floorplan and scan rules on the placed and routed
layouts and their planted faults (the released die, a clocked spare flop), the clock tree at every corner,
the scan shift through all 8 chains, the four-state run, and the REVISION trace with its four planted
netlists and a missing layout. The fixed revision's proof against release 1.0 ended this time with a
disproof (416 s), and the register comparison found the 20 tag port registers of the fix alone. The
metal-only revision's REVISION case failed on all four earlier revisions, as it must.

Views, feed points and routing trials
-------------------------------------

.. code-block:: text

   supply_feed: PASS all 5 configurations hold the feed points of all 5 layouts
   supply_feed: PASS signoff/aquifer_dcf_compact125.toml holds the feed points of build/compact125/eco/final.def
   === handoff-all: passed in 1449 s
   === handoff-check-faults-all: passed in 47 s
   === trial-all: passed in 2309 s
   === trial-compact125-all: passed in 1990 s

The view check passed on all six revisions and caught every planted view of each. The derivative's trial
passed every criterion: no global-route overflow, 0 detailed-routing violations, 301 of 301 block pins
reached, no place within spacing of the obstructions, 304 diodes (3 added by repair) and 0 markers from the
kit's antenna deck (1,979 s) and its stricter copy (1,674 s).

Released layouts
----------------

``make released-compare`` on this run's build, against the build of dc3f532 of r33, found all five released
layouts equal from the die area on (``released: PASS all five layouts equal the earlier build's``).

``make compact125-pictures`` drew the derivative's routed layout again with its port buffers; the picture is
committed in ``doc/images/compact125_routed.png``, and the picture of its trial in
``doc/images/compact125_trial_east_edge.png``.

Not run
-------

Nothing that ``make signoff`` lists was left out. The derivative's trial has no planted faults of its own;
the released trial's faults ran in ``trial-all``.
