r12: setup margin in the repairs before routing
===============================================

Sign-off read 0.09 ns less setup slack at the slow corner than the router's extraction on r10 (+0.048
against +0.134 ns), and r11 left only +0.007 ns by the router's extraction. This run asked the repairs after
the clock tree and on the global routes for 0.1 ns of setup margin, on the layout of r11 otherwise
unchanged (``build/pd3``). It ran on the flow of commit fa3f4ca with the margin added to the settings in the
working tree, and the margin was not committed.

.. code-block:: text

   timing: slow setup worst 0.132        (global routes, after repair)
   timing: slow setup worst -0.103       (extracted, final)
   u_window.read_main[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.188    9.292   -0.103 (VIOLATED)

The repair after the tree went from -0.392 ns to -0.328 ns (its rows are in ``tools/logs/r12_repair.txt``) and
stopped there against its margin, on the read data of the window's main
SRAM, and the global routes then showed +0.132 ns. On extracted wires the same read path missed by 0.103 ns,
so the margin bought nothing where it was needed. These read nets run up to 600 um from the SRAM's pins to
the read flops, and the global-route estimate reads them about 0.2 ns too fast. The margin was taken out
again, and r13 repairs on the extracted wires instead.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (router's extraction)
     - r11
     - r12
   * - Setup, slow, ``func``
     - +0.007 ns
     - -0.103 ns
   * - Hold, slow / fast, ``func``
     - +0.177 / +0.065 ns
     - +0.164 / +0.060 ns
   * - Hold, slow / fast, ``shift``
     - +0.256 / +0.069 ns
     - +0.260 / +0.070 ns

Sign-off was not run on this layout.
