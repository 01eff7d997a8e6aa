r39: the second stepping's layout and sign-off
==============================================

This run laid out the second stepping aquifer_dcf_rev2_125 with ``make rev2`` on the RTL and bench of commit
aed9489 and the layout scripts of commit 59fec04, on 8 threads, and signed it off with ``make
signoff-chain-rev2 SIGNOFF_CORES=8 SIGNOFF_FLAGS_rev2=--record``, which ran the sign-off command and the own
checks. The views, their planted faults, the routing trial and the feed points came from ``make handoff
handoff-check handoff-check-faults HANDOFF_REVISION=aquifer_dcf_rev2_125``, ``make trial-rev2-all``, ``make
supply-feed-rev2`` and ``make supply-feed-rev2-faults``. The build folder held the layouts of release 1.3.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Derivative, r32 and r35
     - Second stepping
   * - Synthesized cells at 8.0 ns, registers
     - 89,099, 20,757
     - 89,996, 20,777
   * - Utilization at the floorplan, placed, routed
     - 59.6%, 62.9%, 71.5%
     - 60.1%, 63.0%, 71.7%
   * - First global route over the adjusted capacity
     - 894 tracks on 483 edges
     - 273 tracks on 177 edges
   * - Detailed routing
     - 0 violations
     - 0 violations after 9 passes
   * - Port buffers of the ECO stage
     - 92
     - 15
   * - Spares, farthest logic cell (in a channel)
     - 99 groups, 1,485 (1.67%), 144.5 um (260.3 um)
     - 100 groups, 1,500 (1.44%), 138.7 um (287.2 um)

The placer's aims, which the second stepping's settings turn on (r37), keep the logic near its ports, so
only 15 input ports reach a load beyond 400 um. The first global route's overflow lies, by region, along the
east core edge beside levels 5 and 6 (70 tracks), at the north-east channel's mouth and in it (39), around
the output side SRAM in the south-east (60), and elsewhere in the open core (104). Every edge keeps free
tracks, and 0.2% of the die is above what detailed routing fills, at most 113% near (763, 893) um. The
repair on the global routes ended at 253 tracks. The overflow stays open (the plan, section Layout of the
second stepping). A draft of the RTL two hours earlier gave 1,044 tracks, because the repair behind the
clock tree placed the core again to mend a front-end path that missed by 0.23 ns there.

The first layout of this netlist failed sign-off's port buffer rule at twelve APB inputs, which the clock
tree stage had left unbuffered behind the held REVISION gates (RSZ-0085). Commit 1515b54 lets the held cells
go for ``buffer_ports``. A rebuild of the ECO stage then kept the GDS of the layout before, which sign-off's
GDS check caught (1,884,961 shapes missing), and commit 59fec04 names each final database as a prerequisite of
its GDS.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Functional mode, ns
     - Slow
     - Typical
     - Fast
   * - Setup, sign-off
     - +0.193
     - +1.840
     - +2.393
   * - Hold, sign-off
     - +0.227
     - +0.130
     - +0.063
   * - Setup and hold, the flow after its ECO stage
     - +0.135, +0.228
     -
     - +2.403, +0.061

The flow's worst slow setup of +0.135 ns reads +0.193 at sign-off. Shift mode gives +6.430 ns of setup at
slow and +0.071 ns of hold at fast. The own clock check reads 1.981 ns of insertion and 0.443 ns of skew at
slow, 0.270 ns of skew at typical and 0.166 ns at fast.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 462 s
   OPEN  bench        15 of 16 items passed, 601 s
         fail run/test=window: BENCH FAIL, after: ERROR window: shot 711 reported LATE, although this shot's dose check is what the case judges;
   ERROR coverage     1 of 2 items passed, 620 s
   ERROR mutants      0 of 1 items passed, 1096 s
   FAIL  gatesim      22 of 24 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  lvs          14 of 14 items passed, 1584 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       2 of 3 items passed, 207 s
   figures: bench_cycles_per_kshot=2290 bench_latency_cycles=36 bench_late_shots=7 synth_cells=90009 ... power_mw=101.93 period_ns=8 setup_slack_ns=0.19309 hold_slack_ns=0.063395
   SIGNOFF FAIL aquifer_dcf_rev2_125 (not signed off): 26 passed; failed: coverage, mutants, gatesim, faults; open: bench

The 26 passing checks include DRC, LVS, antenna, routing, the grid, static drop (0.093% on VDD, 0.103% on
VSS, with the feed points of its own layout), electrical rules, the frozen ports and pin order, equivalence
and the goals: 7 LATE shots of at most 8, 2,290 cycles per 1,000 shots, a latency of 36 and a die of
3,992,747 um\ :sup:`2`. Power on the workload is 101.9 mW against the derivative's 95.2 mW, with 85,004
logic cells against 84,979 and 20,777 flops against 20,757. The cause of the difference was not analysed.

Every failure but one comes from the locked ``window`` run of r38. Coverage, the mutant check and the gate
simulation each need that run to pass, so they stand in ``signoff/pending`` beside the bench row. The one
other was the fault ``rev2_slot_held_one_round_more``, whose command ran the window run, and that failed
without the fault. It now runs ``first_piece``, which the slot check judges and which fails with the fault
(``ERROR expiry hold: slot 48 is not free by cycle 240``); the whole run was not repeated after that change.
The two faults of the second stepping's cases were caught.

With the window run left out of a scratch copy of the configuration (not committed), ``signoff run ...
--only bench,coverage,mutants`` passed the bench and measured 99.7% of lines and 98.6% of branches on the
design's own runs. Its mutant check first stopped with no mutant on, because the sign-off command reads the
RTL flattened, so the port monitor of the new cases, bound into the window manager, bound nothing. The
monitor now binds into the models of the window's two SRAMs (``eco/rev2_tests.patch`` after commit
e8ec61f), which the flattening keeps, and ``signoff run ... --only bench,mutants`` on the same scratch copy
then judged the mutants: 27 of 30 of the whole block caught (90%, bar 85%) and 17 of 20 of the control draw
(85%, bar 70%). No mutant of ``window_manager.v`` survives (0, 24, 96 and 106 were caught). Survivor 27 lies in
the new hand-over, ``neighbor_cache.v:410``, ``early_hit_candidate[15]`` inverted in
``~early_hit_candidate``; survivor 95 in ``expiry_scanner.v:58``, ``write_slot == gate`` inverted. The
others, 8, 25, 94 and 108, are those of the released design. Survivors 27 and 95 need better tests, which
were not written yet. The
simulator's own line coverage over all 18 runs of ``make rev2-bench-runs``, the window run included, reaches
every line and branch point of the two changed units: 39 of 39 lines and 70 of 70 branches in
``window_manager.v``, 70 of 70 and 74 of 74 in ``neighbor_cache.v``. The scratch runs are no sign-off,
since they leave a failing run out.

Own checks and views
--------------------

Every own check passed: the floorplan and scan rules on the placed and routed layouts with their planted
faults, the clock check at three corners, the scan shift through 8 chains and 20,757 functional flops, the
four-state run, and the REVISION trace of 4 bits reading 2 with its 4 faults. The views passed their check,
with the largest model gap 0.035 ns (hold at ``apb_paddr[6]``, slow), and every planted view fault was
caught. The routing trial passed every criterion: no overflow, 0 violations, 301 of 301 pins, 304 diodes and
0 markers from both antenna decks. The feed step found its 264 VDD and 231 VSS points in the configuration,
and caught its faults. ``make signoff`` of all seven revisions was not run.

Released layouts
----------------

After the second stepping's script changes (global placement, spares, clock tree, route, the GDS rules), ``make
gds compact125`` on commit e9fc2a1 ran again every stage whose inputs had changed: the 120 MHz layout's clock
tree and route stages, and the derivative's global placement, spares, clock tree, route and ECO stages. The
120 MHz route stage gave the same database, so its finish stage and the ECO revisions behind it did not run
again. ``make released-compare RELEASED_DEFS=...`` against the final DEFs of the build of 7075999 (r35) then
ended with ``released: PASS all 6 layouts equal the earlier build's``.
