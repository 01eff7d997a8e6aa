r27: functional ECO of the fixed 125 MHz revision
=================================================

Design review row 53 is a fault of both release 1.0 revisions. The first piece of a cut keeps the
right-edge tag of its whole shot, so its window slot can stay taken past the interface's 32-cycle hold. The
revision ``aquifer_dcf_fix125`` fixes it on the routed 125 MHz layout, without a new layout. The RTL patch
``eco/fix125_rtl.patch`` changes the window manager alone and adds no flop. ``make fix125`` synthesizes the
patched copy, brings the new cells into the 125 MHz layout, legalizes them with every other cell locked,
routes the changed nets again and runs one timing round at 8.0 ns that may only size and buffer.

``make fix125`` ran from an empty build folder at commit 5e57c31, on 8 threads, after the flow and the ECO
round of release 1.0 had been rebuilt in the same folder. The whole sign-off ran at bcfd379 with
``--record``, the own checks at bcfd379, the proofs against release 1.0 at 21d37c4, and the bench with the
slot check and the hand-off views at 364513c. None of these commits changes a stage's inputs after 5e57c31.

Functional stage
----------------

.. code-block:: text

   fix125: the tag value's logic has 218 gates
   fix125: 32 piece multiplexers at the far-edge adder
   fix125: rebuffer21442 keeps the old shot select
   fix125: added 52 cells
   fix125: 52 cells legalized, the farthest 13.5 um from its place
   fix125: 139 nets routed again
   fix125: 0 nets break an antenna rule
   fix125: patch router: number of violations = 0.
   touched: PASS 52 cells touched, 0.05% of the base against 1.00%
   equiv: PASS fix125_patch: build/fix125/layout/patch.v is equivalent to the RTL (18 s)

The 52 cells are 32 multiplexers that give the far-edge adder piece 0, a second shot select for the tag
value, so that the allocator keeps the old one, 9 multiplexers on the tag slot, an OR on the tag write and
the select buffers that keep the fanout within its limit. No cell of the 125 MHz layout moved.

Timing round
------------

After the stage, the flow's own extraction gave the paths into the allocator's slot marks, where the 125 MHz
revision's worst path ends, 0.0734 ns at slow, and the whole design 0.0150 ns. The round sized one inverter
on the slot mark paths and routed two nets again.

.. code-block:: text

   fix125: slot marks 0.0734 ns, design 0.0150 ns, hold 0.0994 ns before sizing
   fix125: slot marks 0.0784 ns, design 0.0150 ns after sizing 1 gates
   fix125: rebuffer26988 sized from sg13g2_inv_2 to sg13g2_inv_4
   fix125: round1 router: number of violations = 0.
   touched: PASS 53 cells touched, 0.05% of the base against 1.00%
   touched: base build/flow/final.def: 112002 standard cells, ECO 112066
   touched: added 64, removed 0, resized 56, moved 140
   touched: PASS 236 cells touched, 0.21% of the base against 4.00%
   equiv: PASS fix125_round1: build/fix125/layout/round1.v is equivalent to the RTL (18 s)

Counted from the 125 MHz layout, the two stages add 52 cells and resize 1, 53 cells or 0.05% against the
1%. The sign-off goal gives 0.047% of the 112,002 cells. Counted from the 120 MHz layout, all ECO work
together adds 64 cells, resizes 56 and moves 140, 236 cells or 0.21% against the 4% of the clock raise.

Sign-off
--------

.. code-block:: text

   signoff run signoff/aquifer_dcf_fix125.toml --record --out build/signoff/fix125_rec
   PASS  bench        16 of 16 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  slack        42 of 42 items passed, 518 s
   PASS  frozen       5 of 5 items passed, 1002 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  lvs          14 of 14 items passed, 2245 s
   PASS  drc          3 of 3 items passed, 2538 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 200 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aquifer_dcf_fix125: 31 passed; not applicable: rebuilt, levels, record

The worst path of each class in the ``func`` mode, before (the 125 MHz revision in r26) and after:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Class, corner
     - 125 MHz revision
     - Fixed revision
     - Path
   * - Setup, slow
     - +0.0205 ns
     - +0.0229 ns
     - ``u_window.queue_room`` to ``u_window.u_allocator.slot_mark[142]``
   * - Hold, slow
     - +0.2572 ns
     - +0.2572 ns
     - ``u_tree.u_level5.write_data[49]`` to the level 5 SRAM's ``A_DIN[49]``
   * - Recovery, slow
     - +0.8201 ns
     - +0.8195 ns
     - core reset release to ``u_cache.entry_newer[9]``
   * - Removal, slow
     - +0.8492 ns
     - +0.8492 ns
     - APB reset release to ``u_registers.read_data[3]``
   * - Output setup, slow
     - +0.5979 ns
     - +0.5977 ns
     - ``u_violations.head_data[27]`` to ``viol_data[27]``
   * - Setup, fast
     - +2.4581 ns
     - +2.4581 ns
     - ``viol_ready`` to ``u_violations.count[3]``
   * - Hold, fast
     - +0.0761 ns
     - +0.0761 ns
     - ``u_rules.rule_seq[0]`` to the scan input of ``u_input.shot_seq[1]``
   * - Output hold, fast
     - +0.2372 ns
     - +0.2374 ns
     - ``u_outbuf.out_data[35]`` to ``out_data[35]``

The ``shift`` mode keeps +7.100 ns of setup at slow and +0.076 ns of hold at fast. The layout has 0 router
violations, 0 DRC markers in the rule sets that sign-off runs, a clean LVS and no antenna fault. The static
drop at the chip's feed is 0.073% on VDD and 0.077% on VSS, and the workload draws 97.6 mW at the typical
corner. The frozen check found 0 changes to the clock tree, ports, pins, pin order and outline of the 125 MHz
layout.

Tests and proofs
----------------

Sign-off's bench ran its 12 runs, ``first_piece_full`` among them, on the patched RTL and on the synthesized
and final netlists from four starts. ``make fix125-bench`` ran all 13 runs with the slot check on the
patched RTL, ``first_piece`` among them, and the four-state run, and all passed. On release 1.0 both new
cases fail (``make fix125-shows-fault``, 2,380 s, most of it the four-state run of the netlist):

.. code-block:: text

   fix125: first_piece fails on the RTL of release 1.0 with the slot check: ERROR expiry hold: slot 50 is
           not free by cycle 240, more than 32 cycles after the sweep passed its far x column 20 at cycle 209
   fix125: first_piece_full fails on the RTL of release 1.0 at its ports: ERROR first_piece_full: shot 513
           reported WINDOW_FULL with at most 511 pieces held by the expiry rule and 0 slots of later shots
   fix125: first_piece_full fails on the 125 MHz netlist of release 1.0: ERROR first_piece_full: shot 513
           reported WINDOW_FULL with at most 511 pieces held by the expiry rule and 0 slots of later shots

The equivalence checker proved both stages' netlists equal to the patched RTL. Against the RTL of release
1.0 the proof failed with no answer twice, at 762 s and at 799 s of its 900 s budget, and gave no trace. The
fix reaches the ports only after a cut, a stored piece and a filled window, deeper than the search went. The
difference was decided instead against the 125 MHz netlist of release 1.0, which its own round proved equal
to that RTL in 19 s. With registers paired by name, every compare point was decided and exactly the 20
registers of the expiry scanner's tag port differ:

.. code-block:: text

   u_window.u_expiry.write_pending
   u_window.u_expiry.write_slot[0] to write_slot[8]
   u_window.u_expiry.write_value[0] to write_value[9]

The same check fails on the 1.0 netlist itself, which is proved equal to its RTL in 16 s, and on the fixed
netlist with one NAND made a NOR, which differs at 1,504 registers.

The own checks pass on the fixed layout. The clock insertion is 2.251 ns and the skew 0.438 ns at slow, 0.260
ns at typical and 0.159 ns at fast. The floorplan and scan rules hold on the routed layout and fail on a copy
with a cut chain. The scan shift passes through all 8 chains and 20,757 flops, and the four-state check
finds no control output unknown after reset. The hand-off views build, their check passes and it fails on
each of the 11 planted views. The mutant figures (90% and 90%) and the coverage (99.0% of lines, 97.1% of
branches) are those of the patched copy's bench.

Not run: a proof of the difference from the 1.0 RTL that ends in a disproof, the routing trial on the fixed
revision's abstract, whose pins and obstructions the view check compares with the layout, and a
``make signoff`` of all three revisions from a clean checkout.
