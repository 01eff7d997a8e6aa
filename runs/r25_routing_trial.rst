r25: routing trial of the 125 MHz abstract
==========================================

Release 1.0's abstract closed Metal1 to Metal5 over the whole block, pins included, and nobody had routed
to it. The abstract writer now opens a channel at each signal pin (commit efa5078), and ``make trial``
routes a small top to every pin of the 125 MHz revision's abstract. The trial ran on commit 9d54836, with
the hand-off views of that commit built from the release 1.0 layout; ``make trial-fault`` was run again
on 3fb7430, which judges the closed abstract up to the trace only.

The top is 3,170.88 x 2,182.74 um with the block fixed 250 um in from every side. It has a top pin
opposite each of the 301 block pins on the same layer, an ``sg13g2_buf_2`` behind each of the 144 inputs
and an ``sg13g2_buf_1`` as the load of each of the 157 outputs, each within 25.1 um of its top pin, a
diode at the block end of each input wire and beside each load, and the chip's TopMetal2 straps of the
integration notes (10 um, 200 um per net) across the whole die, landing on the block's pins through 315
VDD and 280 VSS vias.

.. code-block:: text

   trial: PASS global routing (overflow 0)
   trial: 301 diodes placed, 2 added by antenna repair
   trial: PASS detailed routing (0 violations)
   trial: PASS router antenna check (0 violations, 303 diodes)
   trial: PASS connection (301 of 301 block pins reach their top pins)
   trial: PASS obstruction clearance (0 places closer than the spacing)
   trial: kit antenna deck took 1892.18 s, 11319468 KB
   trial: PASS kit antenna deck (0 markers, 0 beyond 1 times the limit off the block's own nets)
   trial: strict antenna deck took 1857.36 s, 5547712 KB
   trial: PASS strict antenna deck (0 markers, 0 beyond 1.1 times the limit off the block's own nets)
   trial: PASS open abstract

Both decks ran on the top's GDS merged with the block's own, the block's cells included, so they judged
every net of the block as well as the 301 nets across its edge. The stricter copy counts a diode only where
the layers built so far join it, and would let a ratio stand up to 220 against the limit of 200. Neither
deck found a marker. The layout stages take under a second each and the trace 4 s; the two decks take
about half an hour each, whatever the thread count (1,873 s at 8 threads, 1,892 s at 4).

The fault target expected the closed abstract of release 1.0 to fail at global routing. It did not: the
project's router and OpenROAD's own detailed router both routed that top with no overflow and no violation
in four passes, because each wire ends inside a pin shape, where the routers accept the obstruction. Its
antenna check and, in the first run, both decks passed too. So the trace gained the clearance criterion,
no top wire, via or pin within a layer's minimum spacing of an abstract obstruction, and the closed
abstract fails there alone.

.. code-block:: text

   trial: closed abstract caught, obstruction clearance (301 places closer than the spacing)
   trial: closed abstract, Metal3: 164 places too close to the abstract's obstructions
   trial: closed abstract, Metal4: 137 places too close to the abstract's obstructions
   trial: trial_cut_wire caught, connection (300 of 301 block pins reach their top pins)
   trial: trial_antenna_marker caught, strict antenna deck (1 markers, 1 beyond 1.1 times the limit off
          the block's own nets, worst ratio 250.0 (Ant.b_Metal3, crossing))

.. image:: ../doc/images/trial_east_edge.png
   :alt: The trial top along the block's east edge

The picture (``make trial``, ``flow/trial_picture.tcl``) shows the block's east edge, shaded, with the 82
shot output pins, their Metal3 wires across the margin and the loads and diodes beside the top pins.

Not run: the decks without the trial's diodes, so the trial does not show whether they are needed; a
routing trial of the 120 MHz abstract, which has the same pins and obstructions; and any timing of the top.
