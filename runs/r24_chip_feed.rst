r24: static drop with the chip's feed
=====================================

Release 1.0 measured the static drop with each TopMetal1 strap held at its supply along its whole length,
which leaves out the drop along the straps and says nothing about the chip's grid. The chip feeds the block
only where its TopMetal2 straps cross the block's TopMetal1 straps. The integration notes (section Supply)
now ask for straps 10 um wide at a pitch of 200 um for each net, and both sign-off configurations give
the sign-off command those crossings as the feed points of each rail: 315 on VDD and 280 on VSS, written
by ``make supply-feed`` from ``flow/chip_feed.tcl`` and the two routed layouts, which have the same straps.

Both runs used commit ac259f5 and the layouts of release 1.0 as ``make gds`` and ``make eco`` build them.

.. code-block:: text

   signoff run signoff/aquifer_dcf.toml --only power,ir --record --out build/signoff/feed_aquifer_dcf -j 8
   PASS  power   93.70 mW, 244 s
   PASS  ir      static, with ideal supplies: VDD at the 315 points of power.sources; VSS at the 280 points
                 of power.sources, 557 s

   signoff run signoff/aquifer_dcf_eco125.toml --only power,ir --record --out build/signoff/feed_eco125 -j 8
   PASS  power   97.53 mW, 253 s
   PASS  ir      static, with ideal supplies: VDD at the 315 points of power.sources; VSS at the 280 points
                 of power.sources, 586 s

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst static drop
     - 120 MHz, VDD
     - 120 MHz, VSS
     - 125 MHz, VDD
     - 125 MHz, VSS
   * - Whole straps held at the supply (r16, r20)
     - 0.763 mV, 0.064%
     - 0.780 mV, 0.065%
     - 0.794 mV, 0.066%
     - 0.812 mV, 0.068%
   * - Fed at the chip's crossings (r24)
     - 0.844 mV, 0.070%
     - 0.884 mV, 0.074%
     - 0.878 mV, 0.073%
     - 0.920 mV, 0.077%

Every rail drops more than with the whole straps held, by 0.08 to 0.11 mV, so the analysis read the feed
points. The sum of the feed point currents in ``ir/NET.current.csv`` equals the rail current, 78.1 mA at
120 MHz and 81.3 mA at 125 MHz. The worst points lie near the north edge, at (545, 1,482) um on VDD and
(1,108, 1,493) um on VSS, where the load is highest. A single feed point carries 0.009 to 0.77 mA.

The analysis does not contain TopMetal2 or TopVia2. The drop along the chip's straps over the block was
worked out by hand from each crossing's current, at most 9.4 mV (0.78%) on the most loaded VSS strap at
125 MHz, and 0.34 mV across the five cuts of the most loaded crossing. The block and the straps over it
then take about 10.7 mV of the 36 mV that a rail may drop. The current limits of Metal1 to Metal4 and their
vias were not checked. The recorded power figures in ``signoff.csv`` did not change, and the sign-off
command records no drop figure.
