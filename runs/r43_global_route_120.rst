r43: global routing overflow of the 120 MHz layout
==================================================

The 120 MHz layout ends its first global route 183 tracks over the adjusted capacity (r41), and detailed
routing then ends clean. This run looked for the cause and tried the settings that r37 tried on the
derivative's outline, to see whether any of them brings the 120 MHz layout to no overflow. Each trial ran
only the first global route of ``flow/route.tcl`` (layers, adjustments and rounds as the settings give
them, then ``global_route`` and the slack on the global routes) from a scratch script, on 4 threads. The
first four trials read r41's clocked database, which the flow of commit 9a59c51 rebuilds unchanged. The
io, channels and margin trials ran the flow of 9a59c51 from synthesis to the clock tree with the settings
changed as listed, in scratch clones, and the last trial read the margin trial's clocked database; the
margin trials ran on 6 threads. Nothing here changed the committed flow.

Cause
-----

The congestion reports put the overflow in two places. The first is the north-east tree stack. Levels 5
and 6 face each other across their pin channel, and they reach from x = 1,883.8 um to the core's east edge.
Nets between the channel and the logic below it pass round either end: past the west end at x = 1,810 to
1,890 um, or up the 10 um between the stack and the die edge, where 18 vertical tracks of each gcell column
carry 23 nets (clock nets of the gated level-5 registers and the level-5 capture bits among them). The
second is the middle of the core around x = 800 to 1,000 um and y = 800 to 1,060 um, where the window
allocator's and the level-8 slot logic's 512-wide nets meet, short by one or two tracks a gcell edge.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Trial
     - Change from commit 9a59c51
     - First route, tracks
     - Regions over
     - Worst slow setup on the global routes
   * - base
     - none, on r41's clocked database
     - 183 on 146 edges
     - middle, north-east stack
     - -1.484 ns
   * - m3_45
     - Metal3 adjustment 0.45 for 0.5
     - 137 on 109 edges
     - middle, north-east stack
     - -1.219 ns
   * - m4_10
     - Metal4 and Metal5 adjustments 0.10 for 0.15
     - 137 on 107 edges
     - not counted
     - not read
   * - all
     - Metal2 0.6, Metal3 0.45, Metal4 and Metal5 0.10
     - 67 on 56 edges
     - middle, north-east stack
     - not read
   * - io
     - ``place_skip_io 0``, the flow rebuilt to the clock tree
     - 228 on 144 edges
     - both north stacks, south-east
     - -0.196 ns
   * - channels
     - as io, with ``channel_density 75``, ``place_legalize 1`` and ``place_release_channels 1``
     - 196 on 122 edges
     - north-east stack, middle
     - -1.435 ns
   * - margin
     - ``core_space_x 20.16`` for 10.08, the flow rebuilt to the clock tree; die 2,698.56 x 1,685.88 um,
       4,549,448 um\ :sup:`2`
     - 138 on 125 edges
     - middle (5 tracks left at the north-east stack)
     - -0.061 ns
   * - margin, m3_45
     - as margin, with the Metal3 adjustment 0.45
     - 115 on 107 edges
     - middle (5 tracks left at the north-east stack)
     - -0.059 ns

Freeing more tracks for the router only shrinks the overflow, and the trial that frees the most (``all``)
still leaves 67 tracks, in the same two places, while it takes away the room that the adjustments keep for
pin access. Placing with the ports led by timing improved the slack after the clock tree (+0.487 against
+0.055 ns) and on the global routes, but moved the overflow into both north stacks. Holding the tree
channels below full density during global placement, which cleared the derivative's north-west channel in
r37, did not clear the north-east stack here. Two trials without ``place_release_channels`` (not in the
table) left the partial blockages in place through legalization, which then crowded the rest of the core,
and ended 14,089 and 18,369 tracks over.

Outcome
-------

None of the settings brings the first global route to no overflow, so none goes into the flow, and the
released settings stay. A margin of 20 um between the tree stacks' outer ends and the die edge, on both
sides, takes the north-east stack from about 66 tracks over to 5, and fits under the die area limit of
4,550,000 um\ :sup:`2` with 552 um\ :sup:`2` to spare. The middle of the core then carries nearly all of
the rest, between x = 800 and 1,000 um and y = 900 and 1,060 um, where the window allocator's and the level-8
slot logic's cells sit. It needs those cells spread further, which was not tried.

The margin trial was also run to the end, ``make gds THREADS=8`` in a scratch clone of commit b01a308 with
only ``core_space_x`` changed. Its route stage ended global routing 138 tracks over, and detailed routing and
the antenna check with no violation. The flow's own timing at the finish stage:

.. code-block:: text

   timing: slow setup worst 0.116      (r42's flow: 0.116)
   timing: fast hold worst 0.105       (r42's flow: 0.059)
   timing: shift_fast hold worst 0.105 (r42's flow: 0.096)

That layout was not signed off, and the ECO round and the derivative were not run on it. The derivative's
die is fixed by its slot and cannot take the margin. Detailed routing still ends clean on the released
settings (r41, r42).
