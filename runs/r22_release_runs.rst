r22: release runs of both revisions
===================================

The release bars were read first. A release allows nothing open, runs the faults marked for a release
along with the others, counts no extra bench toward the bench check, and on a block of over 10,000 cells
leaves out the kit's extra DRC rule sets, as every run of this project already does. The 120 MHz
revision ran on commit 9aeb2fc and the 125 MHz revision on commit e043be9. Between the two only documents
and the tools guide changed. Both used the layouts that ``make gds`` and ``make eco`` had built, r16's and
r20's, which those commits leave as they were.

.. code-block:: text

   signoff run signoff/aquifer_dcf.toml --release --out build/signoff/release_base
   PASS  bench        15 of 15 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 149 s
   PASS  slack        42 of 42 items passed, 189 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  faults       1 of 1 items passed, 83 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dcf: 31 passed; not applicable: frozen, rebuilt, levels

   signoff run signoff/aquifer_dcf_eco125.toml --release --out build/signoff/release_eco125
   PASS  drc          3 of 3 items passed, 756 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 67 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aquifer_dcf_eco125: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 120 MHz
     - 125 MHz
   * - Setup slack, func, slow
     - +0.193 ns
     - +0.020 ns
   * - Hold slack, fast
     - +0.076 ns
     - +0.076 ns
   * - Power on the workload, typical
     - 93.7 mW
     - 97.5 mW
   * - Mutants caught, whole block and control
     - 90%, 90%
     - 90%, 90%
   * - Coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.0%
   * - Cycles per 1,000 shots, latency, LATE shots
     - 2,467, 36, 50
     - 2,467, 36, 50

The notes of the runs say what they left out. The kit's extra DRC rules were not run, and density was not
checked. The IR drop holds each TopMetal1 strap at its supply along its whole length. In the RTL check, 76
of 64,288 compare points rest on 20,000 random cycles instead of a proof. The mutant check could not try
its five survivors for equivalence, because its prover cannot model the design. The slot check's fault
was caught in both runs through ``make bench-runs``.
