r42: make signoff of the three revisions from a clean checkout, release 1.4
===========================================================================

``make signoff`` ran on a fresh clone of commit 9a59c51 with an empty build folder, without ``--record``.
Its RTL is that of fd1ccea (r40), and since r41 (on bcb2534) only ``make signoff``'s prerequisites, the 120
MHz feed-fault plants and documents changed. It rebuilt all three layouts from synthesis in 1,129 s, while
scratch global-routing trials (r43) ran beside it on 4 threads, and then ran the whole sign-off of the three
configurations, two runs at a time on 7 cores each, each followed by the project's own checks, beside the
view chain (feed points and their faults, hand-off views with their planted faults, both routing trials).

The final DEF files of the 120 MHz revision, of its clock tree and routing stages, and of the derivative are
byte for byte those of r41, so every layout figure of r41 stands. All three configurations gave SIGNOFF
PASS, and every record check found its figures in ``runs/signoff.csv`` within 2%. The copy with the first
piece's bench cases, which r41 lacked, was built by ``make signoff`` itself (commit ed9cd6c), so coverage
and mutants ran in the whole runs.

.. code-block:: text

   SIGNOFF PASS aquifer_dcf_compact125: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS aquifer_dcf: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS aquifer_dcf_eco125: 31 passed; not applicable: lock, rebuilt, levels
   signoff: views PASS in 10500 s
   signoff: make signoff took 11762 s
   signoff: every chain passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - PASS, 30 passed
     - PASS, 31 passed
     - PASS, 31 passed
   * - Setup slack, slow; hold (ns)
     - +0.198; +0.049
     - +0.052; +0.049
     - +0.129; +0.062
   * - Coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - Mutants caught, block and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Workload: cycles per 1,000 shots, latency, LATE; power, typical
     - 2,477, 36, 54; 94.9 mW
     - 2,477, 36, 54; 98.8 mW
     - 2,477, 36, 54; 98.4 mW
   * - Own checks and further steps
     - 6 of 6 passed (475 s)
     - 5 of 5 passed (418 s)
     - 8 of 8 passed (760 s)

The hold figure is the run's worst, at the fast corner. The other figures of r41 (hold at the slow corner,
shift mode, clock tree, drop, die, utilization, cells, ECO and spare counts) are unchanged with the layouts.

The view chain passed all 8 of its steps: the feed points and their faults of both outlines, the hand-off
views of the three revisions with their planted faults (1,614 s), and the routing trials of the 125 MHz and
the derivative's abstracts (4,582 s and 4,169 s, most of it in the two antenna decks). The chain took
10,500 s and set the length of the run. ``make signoff`` took 11,762 s (196 minutes), builds included.
Memory in use peaked at 38 GB of 47 GB, sampled every 20 s, about 2.9 hours in, while the 125 MHz run and
the derivative's antenna decks overlapped. The ECO round's share of touched cells is 0.133% by the sign-off
command's count, the same as in r41.

Not run here
------------

The bench additions of r44 came after 9a59c51 and are not part of this run. Global routing still ends 183
and 100 tracks over the adjusted capacity (r41, r43).
