r02: first placement
====================

``make place`` on the netlist of r01 (layout scripts at commit fd96362), eight threads:

.. code-block:: text

   floorplan: cells 2122465 um2 as scan cells, macros 604059 um2, core 2738.40 x 1712.34 um, aspect 1.599, utilization 52.0%
   scan: 20386 flops swapped for sg13g2_sdfrbpq_1
   scan: chain 0 on clk, 2863 flops ... chain 7 on pclk, 341 flops
   check: constraints match and cover every endpoint
   check: 8 macros placed legally
   check: every supply pin reaches the grid
   worst slack max 0.336
   tns max 0.000

The worst path ends at the window's read-data flops (``u_window.read_main``), the SRAM read path that the
plan reserves a whole cycle for. The core is far wider than the 1,700 um that the two macro columns need,
because the cells are 3.5 times the estimate, so the macro corners sit far apart and the tree's path from
the east corner to the west one is about 2,000 um long. Hold was not timed at this stage.
