r15: whole sign-off on a layout built from a clean stage set
============================================================

Every stage ran from an empty build folder on the RTL of commit 5c0984e (the RTL of r07), with the shift
constraints of 00dd9bd and the sign-off configuration of 751592b: ``make gds``, then ``signoff run`` on the
whole configuration (``build/signoff/full1``). Synthesis to GDS took 2 minutes 21 seconds on 8 threads, and
the sign-off run 20 minutes, most of it in DRC. The extra rule sets of the kit's deck were left out, as at a
release of a block of this size.

The layout reached GDS with no router or antenna violation. Placement read +0.347 ns at the slow corner with
ideal clocks, and the finish stage +0.179 ns on its own extraction of the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - slow
     - typical
     - fast
   * - Setup, ``func``
     - +0.235 ns
     - +1.982 ns
     - +2.513 ns
   * - Hold, ``func``
     - +0.260 ns
     - +0.149 ns
     - +0.083 ns
   * - Setup, ``shift``
     - +6.772 ns
     - +7.258 ns
     - +7.526 ns
   * - Hold, ``shift``
     - +0.277 ns
     - +0.139 ns
     - +0.071 ns

The shift-mode setup miss of r14 (-11.7 ns) is gone. Its paths ran from a reset port, with the shift mode's
16 ns input delay, through the test-mode bypass into the other domain's reset synchronizer.

Sign-off's verdict was SIGNOFF FAIL. Passed: lock, design, placement, structure, grid, antenna, equiv,
macros, parasitics, electrical, slack (42 of 42), corners, exceptions, clocks, sdc, power (139.3 mW on the
workload at the typical corner), rtl, ir (0.083% on VDD), routing, lvs, drc (0 markers in 590 rules) and
goals. The failures were these:

.. code-block:: text

   FAIL  size         1.0221e+05 cells (at most 93000), buffers and ties aside; 62000 planned
   FAIL  crossings    156 crossings with no [[crossing]] entry
   FAIL  constrained  crossings/shift: clk to pclk: no bound on the paths to u_crossing.u_core_reset_sync.stage_first$_DFF_PP0_/D
   FAIL  gatesim      8 of 22 items passed (the seven failing bench runs, on both netlists)
   ERROR coverage     run test=reset_core of aquifer_dcf_tb does not pass
   ERROR record       runs/signoff.csv has no row for aquifer_dcf
   OPEN  bench        8 of 15 items passed
   OPEN  mutants      the bench does not build: %Error-BLKANDNBLK ... mutated.v:2247:13

The shift constraint of 00dd9bd had removed the setup check on the reset ports' paths into the other domain,
and ``constrained`` then found those crossings with no bound. Commit 36e16ac feeds each domain's view of the
other's reset from that reset synchronizer's register instead of the test-mode bypass, so the crossing starts
at a register in both modes and keeps the 8 ns bound of the clock pair. Commits 5c32300 and f4ce9e3 list the
crossing schemes. On a layout rebuilt from 36e16ac, ``--only constrained,crossings`` passed both (19 of 19
and 9 of 9 items, ``build/signoff/xs2``), and the flow's own shift-mode setup read +6.83 ns.

The mutant bench does not build because the front end of the mutation step gives three signals of the cut
table's mark array two drivers. That array is being rewritten with the cut table. The size and the seven
bench runs stay open in ``signoff/pending``.
