r11: port buffers and hold repair in scan shift
===============================================

Two of r10's sign-off failures belong to the layout:

.. code-block:: text

   fail port_buffers: 222 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...
   fail removal/shift/slow_1p08V_125C: -0.19839 ns (at least 0), rst_n to u_core_reset.u_release.stage_first$_DFF_PN0_/RESET_B

The flow had no step that buffers ports, and it timed only the functional mode, where both reset inputs
have no hold check. In shift the reset inputs are timed like other ports, with a 0 ns minimum input delay,
so the release of the core reset synchronizer arrived 0.2 ns before its removal window behind a 2 ns tree.

The clock tree stage now buffers every input and output port before the tree is built (119 input and 157
output buffers, scan controls and clocks aside). After the functional setup repair it adds the shift mode
at both corners and repairs hold over all four mode and corner pairs. Setup repair stays functional: a
first try with both modes spent its passes on the shift mode's setup miss from rst_n to the ``pclk``
synchronizer (-12.9 ns), a constraint fault that no layout can mend, and left the functional paths at
-0.33 ns. That try was stopped. The run used the placed database of r10 and commit fa3f4ca
(``build/pd2``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (router's extraction)
     - r10
     - r11
   * - Setup, slow, ``func``
     - +0.134 ns
     - +0.007 ns
   * - Hold, slow / fast, ``func``
     - +0.123 / +0.050 ns
     - +0.177 / +0.065 ns
   * - Hold, slow / fast, ``shift``
     - -0.198 / -0.117 ns (sign-off, not repaired)
     - +0.256 / +0.069 ns
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Global routes, edges over the adjusted capacity
     - 147 (193 tracks)
     - 106 (152 tracks)

All edges over the adjusted capacity still had free tracks. The port buffers cost the shot input paths
some of their slack, and the worst functional path is again the read data of the window's main SRAM, whose
read flops lie up to 600 um from its pins. The setup slack left is too thin for sign-off, which read 0.09 ns
less than the router on r10.
