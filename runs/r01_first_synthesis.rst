r01: first synthesis
====================

The first synthesis of the complete RTL (commit 4c1ce36 with the units as they stood at 05:53, LANES = 4),
with ``make synth`` at the slow corner and an 8.333 ns clock, gave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ns)
   * - 109,846
     - 20,386
     - 2429849.2
     - +0.24

The area includes the eight macros (604,060 um2). The plan estimated about 31,000 cells and 7,500 flops,
and the locked ceiling on the planned size is 62,000. The count is 3.5 times the estimate.

Where the registers are
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Group
     - Flops
     - Note
   * - Right-edge tags of the 512 slots
     - 4,096
     - the price of expiry without a window scan
   * - Interval tree (flop levels, occupancy, inserted bits, lists, context)
     - 5,420
     - plan: 1,984 node bits and about 1,300 others
   * - Window manager without the tags
     - 2,719
     - valid bits, two expiry holds of 512 bits, in-flight x queue
   * - Dose checker, lanes and correction table
     - 3,964
     - 
   * - Neighbor cache
     - 1,297
     - 
   * - Output buffer, violation queue, re-fracture, crossing, registers, input
     - 2,890
     - the violation queue alone holds 768

About 89,000 of the cells are logic, mostly the wide selects that read per-slot arrays, the cache's
candidate-by-entry compares and the lanes' merge.

Decision
--------

LANES is set to 3, the value that comes nearest 31,000; each lane with its share of the merge costs about
4,350 cells. No value of LANES brings the block near the estimate, so the size stays an open item with its
figure, and the area work goes on unit by unit.
