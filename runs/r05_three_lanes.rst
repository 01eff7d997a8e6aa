r05: synthesis with three lanes
===============================

The decision of r01 to build three overlap lanes took effect in commit c657592, which set the top's LANES
default to 3. ``make synth`` on that commit, at the slow corner with an 8.333 ns clock, gave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ns)
   * - 107,416
     - 21,699
     - 2462118.8
     - +0.11

The latest path runs from ``u_window.write_slot[2]`` to ``u_cache.move_certain``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Commit
     - LANES
     - Cells
     - Registers
   * - 4c1ce36 (r01)
     - 4
     - 109,846
     - 20,386
   * - c657592
     - 3
     - 107,416
     - 21,699

The register count grew between the two commits because the closure work added the tree's transfer
queue, the admission counter and the insertion queue of the window manager. Removing a lane saves less
than r01 estimated because the merge of the lanes' results is shared.

Where the registers are, by instance, from the synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Instance
     - Flops
   * - u_window.u_expiry (right-edge tags and holds)
     - 5,509
   * - u_dose.u_table (correction table)
     - 1,289
   * - u_cache (neighbor cache)
     - 1,270
   * - u_window.u_allocator
     - 1,088
   * - u_outbuf
     - 1,005
   * - u_tree, all levels, lists and parents
     - 4,287
   * - u_violations
     - 816
   * - u_refracture
     - 690
   * - u_dose lanes, three and the correction lane
     - 848
   * - u_crossing, u_registers, u_input, u_rules
     - 861

The block is still 3.5 times the estimate of 31,000 cells and 1.7 times the locked ceiling of 62,000. The
size stays open with this figure. The largest single item is the expiry scanner, whose 512 tags and their
parallel compares take about 19,000 cells.
