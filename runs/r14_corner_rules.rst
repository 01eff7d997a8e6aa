r14: repair on sign-off's corner wires
======================================

Sign-off on r13 (``build/signoff_r13``) still missed functional setup at the slow corner, by less:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.22935 ns (at least 0), u_cache.lane_select[5]$_DFFE_PP_/Q to u_dose.lanes[0].u_lane.box_height[7]$_DFFE_PP_/D; 24 of 44438 endpoints miss, by 2.121 ns in all

The repair of r13 saw the nominal rules, while sign-off extracts the slow corner with the rules' capacitance
times 1.12 and the fast corner times 0.88. The finish stage now writes those two scaled copies of the rules,
repairs setup on the slow corner's wires and then hold on the fast corner's, and writes each corner's SPEF
from its own rules (commit 711cd1c, ``build/pd6``, with every stage rerun from the netlist of r10):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step, slow corner's wires
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - routed
     - -0.389
     - -3.810
     - +0.085
   * - sizing and buffering
     - -0.068
     - -0.068
     - +0.085
   * - clocks of 10 late registers moved
     - +0.057
     - 0.000
     - +0.085
   * - second sizing round
     - +0.220
     - 0.000
     - +0.102

The log lines are in ``tools/logs/r14_repair.txt``.

On the slow corner's wires the routed layout read -0.389 ns, close to sign-off's -0.324 ns on r11, so the
scaled rules foretell sign-off where the nominal ones did not. The sizing and buffering round stopped at
-0.068 ns on one read bit of the window's main SRAM (``read_main[4]``), as a first try without taking every
gain ended. Taking every gain, the repair then moved the clocks of ten late registers, and the slow corner
read +0.058 ns (the second line of 0.220 ns is the fast corner's wires).

Sign-off (``--only slack,electrical``, ``build/signoff_r14``) on this layout:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17

   * - Figure
     - slow
     - typical
     - fast
   * - Setup, ``func``
     - +0.040 ns
     - +2.015 ns
     - +2.549 ns
   * - Hold, ``func``
     - +0.256 ns
     - +0.156 ns
     - +0.075 ns
   * - Hold, ``shift``
     - +0.176 ns
     - +0.076 ns
     - +0.033 ns
   * - Setup, ``shift``
     - -11.696 ns
     - -10.346 ns
     - -9.583 ns

Every electrical item passed. The only slack items left are the shift mode's two reset crossings, whose
bound counts the ports' 16 ns input delay, a constraint fault that no layout mends.

.. code-block:: text

   clock_check: ok   slow: insertion 1.919 ns within 2.700 ns
   clock_check: ok   slow: skew 0.360 ns within 0.600 ns
   clock_check: ok   typical: skew 0.216 ns within 0.600 ns
   clock_check: ok   fast: skew 0.144 ns within 0.600 ns

The router left no violation and no antenna fault, and the global routes kept free tracks on every edge
(106 edges over the adjusted capacity by 152 tracks before repair). The layout holds 130,388 instances
(276 port buffers, 11 antenna diodes) and 180,431 fill cells at 62% of the core. DRC, LVS, routing and the
other layout checks were run whole only on r10; on this layout only slack and electrical were run.
