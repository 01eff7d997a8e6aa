r48: slot layouts of cached pieces, the 125 MHz ECO hold, the derivative's clock tree
=====================================================================================

Stored shots over eight cached pieces whose slots lie under more tree words than the tree holds were mostly
LATE, the 125 MHz ECO round moved clock buffers and ended short, and the derivative's clock skew was over its
limit. This record holds the simulations and trials on the RTL of commit 40984cc (unchanged since r47), the
trials of the ECO hold and of the derivative's clock tree on r47's layouts, and ``make signoff`` of commit
5df6fa7.

Second stack of pieces
----------------------

``make directed`` with the runs ``stored_cached_second_stack`` and ``stored_cached_offsets`` on commit
3a4e261's bench and the RTL of 40984cc:

.. code-block:: text

   first stack:  over 8 pieces, 0 of 109 shots LATE after shot 8 left; 3.000 cycles a shot in steady state
   second stack: over 8 pieces, 81 of 108 shots LATE after shot 136 left; 3.011 in steady state
   second stack, 21 idle cycles: 81 of 108 LATE, 3.011
   second stack, 26 idle cycles: 76 of 108 LATE, 2.966
   five pieces, second stack: 0 of 108 LATE, 2.023 in steady state

A probe in the scratch build printed the slots of the pieces' insertions: the first stack took slots 48 to 55,
the second 62 to 66 and 48 to 50, under level-7 words 6, 7 and 8 and level-8 words 12, 15 and 16. The bench's
probe of LATE causes (``tb/probes/late_causes.sv``) bound into the directed bench counted 165 shots given up
by the search and 65 at the window read over the four cases of the run: most second-stack shots reached the
tree's output at age 21 to 25, after their last age of 19 for an extra read, and the LATE shots' pieces, no
longer looked up, left the neighbor cache as the small shots' own records came in, so that later shots missed
them too.

``stored_cached_offsets`` starts the runs over two, five and eight pieces 1 to 24 cycles after the release of
the resets. No shot is LATE at any start. At 9 of the 24 starts the run over five pieces takes 2.010 to 2.023
cycles a shot in steady state, where the expected rate is 2.0. The probe counts no window read and 140 extra
search reads over the 72 runs. A trace of the input, the tree's entry and its beats at the start four cycles
later showed two beats of the five-piece run, at cycles 4,247 and 4,304, that took a third cycle in which no
level read: a level kept the cycle for a compare of the beat before, which found no live node. Each held the
input for a cycle, so 87 shots took 176 cycles (2.023 a shot). The plan's Search describes this lost cycle.

Admission trials
----------------

Scratch variants of the RTL of 40984cc with a lower admission limit (``LOOKUP_LIMIT`` and ``in_ready``),
each built with the probe into the directed bench: LATE shots of the second stack with 20, 21 and 26 idle
cycles before its shots, and the verdict of ``stored_cached``:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Variant
     - Second stack LATE
     - ``stored_cached``
   * - The RTL of 40984cc
     - 81, 81, 76
     - passes
   * - Limit eight instead of ten, seven while the lanes take three beats
     - 0, 0, 0
     - fails: 2.250, 2.273 and 3.202 cycles a shot over two, five and eight pieces
   * - Limit lowered by 1, 2 or 3 after a beat with 1, 2 or 3 extra cycles
     - 58, 58, 61
     - passes
   * - Lowered by 2, 3 or 4
     - 57, 57, 40
     - fails: 2 LATE over eight pieces, 2.023 over five, 3.146 over eight
   * - Lowered by 1, 3 or 5
     - 30, 30, 28
     - passes
   * - Lowered by 1 or 2, held for 16 beats after the last beat with extra cycles
     - 0, 60, 59
     - fails: 1 LATE over eight pieces
   * - Lowered by 2 or 3, held for 16 beats
     - 93, 90, 0
     - fails with no LATE shot; its rates were not kept
   * - Lowered by 1 or 2, held for 8 beats
     - 0, 41, 0
     - passes

A fixed lower limit checks the second stack but slows every run, and a limit that follows the tree's extra
cycles leaves LATE shots in a way that depends on the cycle at which the shots start. Neither went into the
RTL. ``dense_alone`` gave 149 to 174 LATE of 200 with the variants, against 179.

Workload starts
---------------

``make bench-workload-starts`` on commit fd1cb9c (the RTL of 40984cc), 22 clock periods from 7.5 to 9.5 ns:
43 or 44 LATE shots in 4,000 and 9,877 to 9,880 cycles from the first acceptance to the last, that is 2,469.9
to 2,470.6 cycles for 1,000 shots.

125 MHz ECO hold
----------------

Trials on r47's routed layout (flow's timing at the slow corner, and the sign-off command on the result):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold of the round
     - Round start, end (ns)
     - Touched
     - Sign-off
   * - set_dont_touch only (r47)
     - -0.214, -0.027
     - 1,443 (1.18%)
     - -0.058 ns at 30 endpoints; 3 clock buffers moved
   * - Clock-net drivers also FIRM
     - -0.214, -0.027
     - 1,453 (1.19%)
     - slack and frozen pass, +0.018 ns (``--only slack,frozen``)
   * - Registers and clock-net drivers FIRM, and a second round aimed 0.06 ns past the margin on the 843
       window registers behind the re-fracture state register
     - -0.214, -0.027; -0.027, -0.027
     - 1,660 (1.36%)
     - SIGNOFF FAIL: -0.047 ns at 9 endpoints, u_refracture.state[0] to slot_mark[101]

Sign-off times the window registers behind the re-fracture state register 0.06 to 0.10 ns worse than the
flow's extraction. Held in place, the registers leave the repair no room in the crowded allocator. In the
setup that went into commit f3dd210 a second round changed nothing, so the round stays one.

Derivative clock tree
---------------------

The routed clock nets from the channel between the level-7 and level-8 SRAMs ran 1.4 to 2.3 mm round the
level-7 SRAM's end, which the tree built on estimates across the SRAMs does not see, and 12 level-8 capture
flops came 0.13 ns after all others. Evening out the routed tree on the slow corner's extraction in the
finish stage (commits eb1b63e and 5df6fa7) gave, in a trial on r47's derivative:

.. code-block:: text

   Routed: skew of clk 734.1 ps, setup slack -291.9 ps, hold slack 73.0 ps
   Round 1 kept: skew of clk 551.6 ps, setup slack -345.2 ps, hold slack 31.8 ps
   Round 2 kept: skew of clk 415.4 ps, setup slack -408.4 ps, hold slack 18.1 ps
   clock_check: ok   slow: skew 0.415 ns within 0.600 ns
   clock_check: ok   typical: skew 0.253 ns within 0.600 ns
   clock_check: ok   fast: skew 0.155 ns within 0.600 ns

The repair's own slack figures are before the setup and hold repair that follows in the same stage, which
ended at +0.120 ns setup and +0.097 ns fast hold.

Sign-off
--------

``make signoff SIGNOFF_FLAGS_compact125=--record SIGNOFF_FLAGS_full=--record SIGNOFF_FLAGS_eco125=--record``
on a fresh clone of commit 5df6fa7, with ``build`` a link to an empty folder. It laid out all three revisions
from synthesis. The 120 MHz layout's final DEF is the same to the byte as r47's, and so is the derivative's
routed DEF before its finish stage.

.. code-block:: text

   SIGNOFF PASS aquifer_dcf_compact125: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS aquifer_dcf: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS aquifer_dcf_eco125: 30 passed; not applicable: lock, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Setup slack at slow; hold slack at slow and fast
     - +0.100; +0.275, +0.082 ns
     - +0.018; +0.276, +0.082 ns
     - +0.070; +0.267, +0.048 ns
   * - Own checks
     - 6 of 6; skew 0.570 ns at slow, insertion 2.227 ns
     - 5 of 5; skew 0.577 ns at slow, insertion 2.235 ns
     - 8 of 8; skew 0.415 ns at slow, insertion 2.577 ns
   * - Cells touched by the last ECO stage
     - 
     - 1,453 (1.19%) by ``eco/touched.py``; 1.438% by the sign-off command's count
     - 103 port buffers
   * - Die; utilization at the floorplan and routed
     - 4,724,262 um\ :sup:`2`; 52.0%, 63.0%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 63.3%, 75.4%
   * - Workload: cycles per 1,000 shots, latency, LATE
     - 2,471, 36, 44
     - 2,471, 36, 44
     - 2,471, 36, 44
   * - Power on the workload, typical
     - 97.6 mW
     - 101.6 mW
     - 99.4 mW
   * - Coverage; mutants caught
     - 99.7%, 99.1%; 28 of 30, 18 of 20
     - 99.7%, 99.1%; 28 of 30, 18 of 20
     - 99.7%, 99.1%; 28 of 30, 18 of 20

The view chain built and checked the views of all three revisions. Those of the 120 and 125 MHz revisions
passed, and the derivative's failed on one port: at the slow corner its hand-off constraints give
``scan_out[3]`` 0.165 ns less setup and hold slack than the block's own, in both modes, past the check's
0.15 ns. The planted views all failed as they should. The routing trials of the 125 MHz and the derivative's
abstracts passed every criterion: global routing without overflow, detailed routing with 0 violations, 301
of 301 block pins reached, 0 places within spacing of the obstructions, and 0 markers in the kit's antenna
deck and its stricter copy. The view chain took 11,007 s and ends FAIL on the derivative's views alone, so
``make signoff`` ends FAIL; it took 11,947 s in all.

.. code-block:: text

   signoff: views FAIL in 11007 s
   signoff: compact125 PASS in 3262 s, SIGNOFF PASS aquifer_dcf_compact125: 30 passed; not applicable: lock, rebuilt, levels, record
   signoff: compact125-steps PASS in 671 s
   signoff: full PASS in 3145 s, SIGNOFF PASS aquifer_dcf: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   signoff: full-steps PASS in 493 s
   signoff: eco125 PASS in 3110 s, SIGNOFF PASS aquifer_dcf_eco125: 30 passed; not applicable: lock, rebuilt, levels, record
   signoff: eco125-steps PASS in 592 s
   signoff: make signoff took 11947 s

Excerpts of the sign-off reports (``build/signoff/<revision>/report.json``, the items as the command wrote
them) and of the own clock checks (``build/signoff/logs/*-steps.log``, slow corner):

.. code-block:: text

   aquifer_dcf:
     setup/func/slow_1p08V_125C  0.099519 ns (at least 0), u_refracture.state[0]$_DFFE_PP0P_/Q to u_window.write_slot[8]$_DFFE_PP_/D
     hold/func/fast_1p32V_m40C   0.082434 ns (at least 0), u_outbuf.first_write_pointer[4]$_DFFE_PP0P_/Q to u_outbuf.u_side_ram.g_256x16.u_macro/A_ADDR[4]
     goals/die_area_um2  4.7243e+06 (at most 4.725e+06)
   aquifer_dcf_eco125:
     setup/func/slow_1p08V_125C  0.017752 ns (at least 0), u_refracture.state[0]$_DFFE_PP0P_/Q to u_window.u_allocator.slot_mark[332]$_DFF_PP0_/D
     hold/func/fast_1p32V_m40C   0.082429 ns (at least 0), u_tree.level6_context[113]$_DFF_P_/Q to u_dose.dec_context[152]$_DFF_P_/SCD
     goals/die_area_um2  4.7243e+06 (at most 4.725e+06)
     frozen/logic  0 changes
     frozen/clock_tree  0 changes
     frozen/ports  0 changes
     frozen/pins  0 changes
     frozen/outline  0 changes
   aquifer_dcf_compact125:
     setup/func/slow_1p08V_125C  0.069913 ns (at least 0), u_window.queue_room$_DFF_PP1_/Q to u_window.u_allocator.slot_mark[12]$_DFF_PP0_/D
     hold/func/fast_1p32V_m40C   0.048335 ns (at least 0), u_tree.u_level7.write_data[7]$_DFF_P_/Q to u_tree.u_level7.captured[14]$_DFF_P_/SCD
     goals/die_area_um2  3.9927e+06 (at most 4e+06)

   aquifer_dcf_compact125:  clock_check: ok   slow: insertion 2.577 ns within 2.700 ns
   aquifer_dcf_compact125:  clock_check: ok   slow: skew 0.415 ns within 0.600 ns
   aquifer_dcf_eco125:      clock_check: ok   slow: insertion 2.235 ns within 2.700 ns
   aquifer_dcf_eco125:      clock_check: ok   slow: skew 0.577 ns within 0.600 ns
   aquifer_dcf:             clock_check: ok   slow: insertion 2.227 ns within 2.700 ns
   aquifer_dcf:             clock_check: ok   slow: skew 0.570 ns within 0.600 ns

