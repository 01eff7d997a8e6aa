r41: make signoff of the three revisions of the mended RTL
==========================================================

``make signoff SIGNOFF_FLAGS_compact125=--record SIGNOFF_FLAGS_full=--record SIGNOFF_FLAGS_eco125=--record``
ran on a fresh clone of commit bcb2534 with an empty build folder. Its RTL is that of fd1ccea (r40); the
commits between change only documents, the derivative's pin placement and make files. It laid out the
120 MHz revision ``aquifer_dcf`` anew from synthesis, ran the ECO round of ``aquifer_dcf_eco125`` on it, and
laid out the derivative ``aquifer_dcf_compact125`` anew from its own synthesis, in 928 s. It then ran the
whole sign-off of the three configurations, two runs at a time on 7 cores each, each followed by the
project's own checks, beside the view chain (feed points and their faults, hand-off views and their planted
faults, both routing trials). ``--record`` wrote the new figures into ``runs/signoff.csv``, since every
layout moved. The derivative signed off with SIGNOFF PASS (30 checks) and all 8 of its own checks passed.
The 120 MHz run ended SIGNOFF FAIL with 27 checks passed: its coverage and mutant checks could not start,
since its configuration runs the first piece's bench cases from ``build/fix125``, which CI builds through
``signoff-function`` but nothing in ``make signoff`` built. Those two checks passed in a run of their own on the
same build after ``make fix125-copy`` (``signoff run signoff/aquifer_dcf.toml --only coverage,mutants``), and
commit ed9cd6c adds the copy to the prerequisites of ``make signoff``. The 125 MHz run met the same missing
copy. It ended SIGNOFF FAIL with 28 checks passed, and its coverage and mutant checks passed when run on their own. Its own checks were still running when this record was written and are not reported here. Memory in use peaked at 35 GB of 47 GB, sampled every 20 s.

A first attempt, on commit fd1ccea, stopped at the derivative's floorplan: the pins take their order from the
released layout's placement, and with the new 120 MHz placement the north pins ran to 1,736.64 um, past the
end of their run at 1,721.40 um, since each crowded pin was only pushed up the edge. Commit bac4373 adds a
second pass that pulls crowded pins back from the end. The derivative's utilization had already been brought
from 61.0% to 60.1% of the core by giving shots of zero area no slot, which removed a tag bit of every slot
(512 flops, 1,019 cells).

.. code-block:: text

   signoff: views started at 928 s
   signoff: compact125 started at 928 s
   signoff: compact125-steps started at 3809 s
   signoff: full started at 3809 s
   signoff: full-steps started at 7380 s
   signoff: eco125 started at 7380 s
   SIGNOFF PASS aquifer_dcf_compact125: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF FAIL aquifer_dcf (not signed off): 27 passed; failed: coverage, mutants; not applicable: lock,
     frozen, rebuilt, levels, record
   (coverage and mutants: "[[extra_bench]]: there is no file build/fix125/tb/aquifer_dcf_tb_pkg.sv")
   rerun, --only coverage,mutants: PASS coverage 3 of 3, PASS mutants 2 of 2

Sign-off figures
----------------

From each run's ``report.json``, the own clock check at the slow corner, and the build's logs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - FAIL, 27 passed; coverage and mutants passed when rerun
     - FAIL, 28 passed; coverage and mutants passed when rerun
     - PASS, 30 passed
   * - Setup slack, slow; hold, slow and fast (ns)
     - +0.198; +0.233, +0.049
     - +0.052; +0.229, +0.049
     - +0.129; +0.289, +0.062
   * - Shift setup, slow; hold, fast (ns)
     - +7.017; +0.086
     - +7.017; +0.086
     - +7.009; +0.062
   * - Clock insertion and skew, slow, own check (ns)
     - 2.132, 0.435
     - the 120 MHz tree, unchanged
     - 2.143, 0.455
   * - Static drop, VDD and VSS
     - 0.082%, 0.067%
     - 0.086%, 0.070%
     - 0.087%, 0.095%
   * - Die; utilization at the floorplan, routed
     - 4,515,461 um\ :sup:`2`; 51.9%, 63.4%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 60.1%, 72.3%
   * - Logic cells, flops; synthesis cells
     - 86,580, 20,768; 90,660
     - 86,580, 20,768; as 120 MHz
     - 87,010, 20,768; 90,609
   * - Cells touched by the last ECO stage
     - 
     - 140 of 114,540 (0.12%)
     - 104 port buffers of 115,061 cells (0.09%)
   * - Spare cells
     - 
     - 
     - 100 groups, 1,500 cells (1.30%); farthest logic cell 141.8 um, 244.1 um in a channel
   * - Coverage, lines and branches; mutants, block and control
     - 99.5%, 98.8%; 28 of 30, 17 of 20 (rerun)
     - 99.5%, 98.8%; 28 of 30, 17 of 20 (rerun)
     - 99.5%, 98.8%; 28 of 30, 17 of 20
   * - Workload: cycles per 1,000 shots, latency, LATE; power, typical
     - 2,477, 36, 54; 94.9 mW
     - 2,477, 36, 54; 98.8 mW
     - 2,477, 36, 54; 98.4 mW

Global routing ends over the adjusted capacity in both layouts made from synthesis: the 120 MHz layout's
first route has 14,903 tracks over, and the route stage's last global route 183; the derivative's 14,662 and
100. Detailed routing ends with 0 violations in both, and sign-off's DRC, LVS and antenna checks pass.

Not run here
------------

The routing congestion was not worked on; the next layout change should start from the congestion pictures.
The reference model's figures were not renewed.
