r19: the base layout at 8.0 ns, and the floor of each path class
==================================================================

Before any ECO round, the routed 120 MHz layout of r16 was timed at the raised clock. The sign-off command
ran its timing group on a copy of that layout with the 125 MHz configuration (``signoff run
signoff/aquifer_dcf_eco125.toml --only lock,timing,frozen,goals``, on commit 78095ac with the ECO
configuration of 9578711). Setup at the slow corner missed, and everything else in the timing group passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 147 s
   PASS  corners      12 of 12 items passed, 147 s
   FAIL  slack        41 of 42 items passed, 147 s
           fail setup/func/slow_1p08V_125C: -0.13033 ns (at least 0), u_tree.entry_x[2]$_DFF_P_/Q to
           u_tree.level5_parents[7]$_DFFE_PP0P_/D; 30 of 42679 endpoints miss, by 0.9774 ns in all

The frozen check refused to compare the layout with itself (``frozen.start is the final layout itself``) and
the touched-cell goal had no figure, as expected of a run with no ECO. Hold was +0.076 ns at the fast corner,
as at 120 MHz.

``make eco-floors`` then split the worst path of each class at the slow corner into the part that sizing and
buffering can change and the part that they can't. Its lines for the SRAM reads and the classes that missed:

.. code-block:: text

   floors: class                         period  launch  output   setup  uncert capture   floor   logic   slack
   floors: u_window.u_main_ram read       8.000   2.193   6.800   0.350   0.240   2.078   7.506   0.357   0.137
   floors: u_window.u_side_ram read       8.000   2.195   6.607   0.388   0.240   2.102   7.329   0.340   0.332
   floors: u_outbuf.u_main_ram read       8.000   1.903   5.504   0.502   0.240   2.066   6.083   0.590   1.327
   floors: u_tree registers               8.000   2.263   0.461   0.383   0.240   2.263   1.083   7.079  -0.162
   floors: u_cache registers              8.000   2.315   0.564   0.342   0.240   2.012   1.449   6.628  -0.077
   floors: u_dose registers               8.000   2.262   0.334   0.334   0.240   2.238   0.932   7.165  -0.097
   floors: u_window registers             8.000   2.212   0.371   0.330   0.240   2.090   1.064   6.967  -0.031
   floors: shot input                     8.000   0.000   5.485   0.350   0.240   1.986   4.089   3.891   0.019

The highest floor is the window's main SRAM read at 7.506 ns, so every class can meet 8.0 ns by sizing and
buffering alone, and the rounds went ahead. The flow's own extraction read the worst slack 0.032 ns lower
than sign-off's (-0.162 ns against -0.130 ns), which the rounds' margin allows for. The split of a bounded
crossing and of an output port is not a floor in this sense: the crossing counts from its 8.0 ns bound with
clock latency ignored, and an output's setup column holds its output delay.
