r13: repair on extracted wires
==============================

Sign-off on r11 (``--only slack,electrical``, ``build/signoff_r11``) passed every electrical item, the port
buffers among them, and every hold and removal check in both modes, but missed functional setup at the slow
corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.32436 ns (at least 0), u_window.write_main[1]$_DFFE_PP_/Q to u_cache.move_certain$_DFF_PP0_/D; 25 of 44438 endpoints miss, by 2.417 ns in all

The router's extraction had the same path at +0.007 ns. Along it sign-off reads 12% more load on every net
(127 fF against 113 fF at the launch flop's output, 221 fF against 201 fF behind the first buffer) and a
launch clock 0.14 ns later, because it extracts the slow corner with the rules' capacitance times 1.12. The
repairs before routing were made on global-route estimates, which read the long nets from the window to
the cache and from the window's SRAM to its read flops too fast.

This run adds a repair on extracted wires before fill (commit 4b4a66a, a hook of the router's own
command), with 0.1 ns of setup margin, on the routed layout of r11 (``build/pd5``):

After the first round the repair stood at +0.050 ns setup, TNS 0 and hold +0.101 ns on the router's
extraction, with 384 pins at or over their limits. A second round changed nothing. The log lines are in
``tools/logs/r13_repair.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (router's extraction)
     - r11
     - r13
   * - Setup, slow, ``func``
     - +0.007 ns
     - +0.050 ns
   * - Hold, slow / fast, ``func``
     - +0.177 / +0.065 ns
     - +0.224 / +0.101 ns
   * - Hold, slow / fast, ``shift``
     - +0.256 / +0.069 ns
     - +0.229 / +0.053 ns
   * - Antenna violations after the repair
     - 0
     - 0

The 384 pins at their limits are the SRAM data outputs, whose layout platform's Liberty gives a maximum
load of 6.4e-14 pF, where the kit's view gives 0.064 pF. Sign-off's electrical check passes them.
Since nominal rules still read 0.3 ns too fast on these nets, r14 extracts the slow and fast corners with
sign-off's scaled rules.
