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
layout moved. FULL_SUMMARY

A first attempt, on commit fd1ccea, stopped at the derivative's floorplan: the pins take their order from the
released layout's placement, and with the new 120 MHz placement the north pins ran to 1,736.64 um, past the
end of their run at 1,721.40 um, since each crowded pin was only pushed up the edge. Commit bac4373 adds a
second pass that pulls crowded pins back from the end. The derivative's utilization had already been brought
from 61.0% to 60.1% of the core by giving shots of zero area no slot, which removed a tag bit of every slot
(512 flops, 1,019 cells).

.. code-block:: text

   CHAIN_LINES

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
   TABLE_ROWS

Global routing ends over the adjusted capacity in both layouts made from synthesis: the 120 MHz layout's
first route has 14,903 tracks over, and the route stage's last global route 183; the derivative's 14,662 and
100. Detailed routing ends with 0 violations in both, and sign-off's DRC, LVS and antenna checks pass.

Not run here
------------

The routing congestion was not worked on; the next layout change should start from the congestion pictures.
The reference model's figures were not renewed.
