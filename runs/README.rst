Runs
====

One row for each run that decided something. Slack figures are from the layout tool's own timing at the slow
corner (slow_1p08V_125C) with 5% OCV and the setup uncertainty, until the sign-off command times the
routed design. Each record names the commit it ran on.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 9 9 9 9 8 14

   * - Run
     - What
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - `First synthesis <r01_first_synthesis.rst>`_
     - synthesis
     - +0.24 (estimate)
     - 
     - 
     - 
     - 
     - 109,846 cells, 1,825,690 um2 of cells
   * - r02
     - `First placement <r02_first_placement.rst>`_
     - detailed placement
     - +0.336
     - 0.000
     - not run
     - not run
     - not run
     - core 2,738 x 1,712 um, 52.0%
   * - r03
     - `Model of the plan <r03_model_workload.rst>`_
     - reference model
     - 
     - 
     - 
     - 
     - 
     - 
   * - r04
     - `First bench on the RTL <r04_first_bench.rst>`_
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05
     - `Synthesis with three lanes <r05_three_lanes.rst>`_
     - synthesis
     - +0.11 (estimate)
     - 
     - 
     - 
     - 
     - 107,416 cells, 21,699 flops
   * - r06
     - `Placement of the three-lane netlist <r06_three_lane_placement.rst>`_
     - detailed placement
     - -0.151
     - -0.733
     - not run
     - not run
     - not run
     - core 2,767 x 1,731 um, 54.5%
   * - r07
     - `Bench after the latency and throughput fixes <r07_bench_closure.rst>`_
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - r10
     - `First routed layout <r10_first_route.rst>`_
     - GDS, whole sign-off
     - +0.048 (sign-off, func slow)
     - 0.000
     - +0.030 fast; shift removal -0.198
     - none
     - 0 router; deck 0 so far
     - core 2,767 x 1,731 um, 61.9%
   * - r11
     - `Port buffers and shift hold repair <r11_port_buffers_shift_hold.rst>`_
     - GDS
     - -0.324 (sign-off)
     - -2.417
     - +0.024
     - none
     - 0 router
     - 62%
   * - r12
     - `Setup margin before routing <r12_setup_margin.rst>`_
     - final
     - -0.103
     - -0.116
     - +0.060
     - none
     - 0 router
     - 62%
   * - r13
     - `Repair on extracted wires <r13_routed_repair.rst>`_
     - GDS
     - -0.229 (sign-off)
     - -2.121
     - +0.046
     - none
     - 0 router
     - 62%
   * - r14
     - `Repair on sign-off corner wires <r14_corner_rules.rst>`_
     - GDS
     - +0.040 (sign-off, func slow)
     - 0.000 (func)
     - +0.033 (shift fast)
     - none
     - 0 router
     - 62%, 130,388 instances
   * - r15
     - `Whole sign-off from a clean build <r15_whole_signoff.rst>`_
     - GDS, whole sign-off
     - +0.235 (sign-off, func slow)
     - 0.000
     - +0.071 (shift fast)
     - none
     - 0 router; 0 deck markers
     - core 2,770 x 1,731 um, 61.9%
   * - r16
     - `Whole sign-off on the clock-gated RTL <r16_whole_signoff.rst>`_
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.193 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - none
     - 0 router; 0 deck markers
     - core 2,651 x 1,659 um, 63.5%, 84,706 logic cells
   * - r17
     - `Whole sign-off with the expiry hold judged in cycles <r17_expiry_hold_bench.rst>`_
     - whole sign-off on the r16 layout, SIGNOFF PASS
     - +0.193 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - none
     - 0 router; 0 deck markers
     - as r16
   * - r18
     - `LATE shots on the sustained workload <r18_late_shots.rst>`_
     - bench and model, RTL of r16
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19
     - `The base layout at 8.0 ns, and the path floors <r19_floors_at_8ns.rst>`_
     - timing of the r16 layout at 125 MHz
     - -0.130 (sign-off, func slow)
     - -0.977
     - +0.076 (fast)
     - none
     - as r16
     - as r16
   * - r20
     - `ECO round 1 and the whole sign-off at 125 MHz <r20_eco_round1.rst>`_
     - ECO round 1, GDS, whole sign-off, SIGNOFF PASS
     - +0.020 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - none
     - 0 router; 0 deck markers
     - 112,016 placed cells, 207 touched (0.18%)
   * - r21
     - `Test-mode resets and the expiry hold at the slots <r21_test_mode_and_slot_hold.rst>`_
     - bench, coverage and mutants on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - r22
     - `Release runs of both revisions <r22_release_runs.rst>`_
     - release sign-off of the r16 and r20 layouts, SIGNOFF PASS twice
     - +0.193 and +0.020 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - none
     - 0 router; 0 deck markers
     - as r16 and r20
   * - r23
     - `make signoff from a clean checkout <r23_clean_signoff.rst>`_
     - both layouts rebuilt and signed off, SIGNOFF PASS twice, own checks and hand-off checks pass
     - +0.193 and +0.020 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - none
     - 0 router; 0 deck markers
     - as r16 and r20
   * - r24
     - `Static drop with the chip's feed <r24_chip_feed.rst>`_
     - power and IR of both revisions fed at the chip's TopMetal2 crossings
     - 
     - 
     - 
     - 
     - 
     - drop 0.070% / 0.074% at 120 MHz, 0.073% / 0.077% at 125 MHz
   * - r25
     - `Routing trial of the 125 MHz abstract <r25_routing_trial.rst>`_
     - top routed to all 301 pins, both antenna decks clean; the closed abstract fails on clearance
     - 
     - 
     - 
     - 0
     - 0 router; 0 markers in both decks
     - top 3,170.88 x 2,182.74 um
   * - r26
     - `make signoff from a clean checkout, release 1.0.1 <r26_clean_signoff.rst>`_
     - both layouts rebuilt and signed off with the chip's feed, SIGNOFF PASS twice, own checks, hand-off checks and routing trial pass
     - +0.193 and +0.020 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - 0 (trial)
     - 0 router; 0 deck markers; 0 markers in both trial decks
     - as r16 and r20
   * - r27
     - `Functional ECO of the fixed 125 MHz revision <r27_fix125_eco.rst>`_
     - 52 cells added and 1 resized on the routed 125 MHz layout, SIGNOFF PASS at 8.0 ns, own checks and hand-off checks pass
     - +0.023 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - 
     - 0 router; 0 deck markers
     - 0.05% of the cells touched
   * - r28
     - `make signoff from a clean checkout, release 1.1 <r28_clean_signoff.rst>`_
     - all three layouts rebuilt and signed off, SIGNOFF PASS three times, own checks, hand-off checks, routing trial and the fixed revision's cases on release 1.0 pass
     - +0.193, +0.020 and +0.023 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - 0 (trial)
     - 0 router; 0 deck markers; 0 markers in both trial decks
     - as r16, r20 and r27
   * - r29
     - `Spare cells and the metal-only REVISION change <r29_next_stepping.rst>`_
     - both ECO stages proved; first sign-off runs found a counted tie-high and ran out of memory side by side
     - +0.0085 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - 
     - 0 router; 0 deck markers
     - 1,725 spares (1.54%), 0 other cells touched; 28 spares used, 0 cells touched
   * - r30
     - `Sign-off of the next stepping from a clean checkout <r30_next_stepping_signoff.rst>`_
     - both new revisions rebuilt and signed off, SIGNOFF PASS twice, own checks, views of all five; the three earlier revisions not run again
     - +0.0085 (sign-off, func slow)
     - 0.000
     - +0.076 (fast)
     - 
     - 0 router; 0 deck markers
     - as r29
   * - r31
     - `make signoff of five revisions from a clean checkout, release 1.2 <r31_clean_signoff_five.rst>`_
     - all five revisions rebuilt and signed off, SIGNOFF PASS five times, every own check, step, view and the routing trial passed, 198 minutes
     - +0.0085 (sign-off, func slow, spare and metal-only)
     - 0.000
     - +0.076 (fast)
     - 
     - 0 router; 0 deck markers
     - as r28 and r29
   * - r32
     - `The derivative in a smaller outline, first build and sign-off <r32_compact125.rst>`_
     - aquifer_dcf_compact125 from synthesis at 8.0 ns to its last ECO stage, SIGNOFF PASS, own checks passed
     - +0.092 (sign-off, func slow); +0.054 (flow)
     - 0.000
     - +0.083 (fast)
     - 894 tracks over the adjusted capacity, every edge with free tracks
     - 0 router; 0 deck markers
     - die 2,520.96 x 1,583.82 um (3,992,747 um2), 59.6% at the floorplan, 71.5% routed
   * - r33
     - `make signoff of six revisions, stopped on the derivative's timing model <r33_signoff_six_stopped.rst>`_
     - stopped at 88 minutes: the derivative's and the spare revision's sign-off passed, the derivative's view check failed at ``in_data[25]`` (0.051 ns against 0.05); released layouts equal to those of dc3f532
     - +0.0918 (sign-off, func slow, derivative)
     - 0.000
     - +0.0829 (fast)
     - 
     - 0 router; 0 deck markers
     - as r32
   * - r34
     - `Buffers at the derivative's far input ports <r34_compact125_port_buffers.rst>`_
     - the derivative's ECO stage added 92 port buffers; its views, own checks, and sign-off's slack and power checks passed
     - +0.0918 (sign-off, func slow); +0.054 (flow)
     - 0.000
     - +0.0829 (fast)
     - 
     - 0 router
     - as r32, 92 buffers added
   * - r35
     - `make signoff of six revisions from a clean checkout, release 1.3 <r35_clean_signoff_six.rst>`_
     - all six revisions rebuilt and signed off, SIGNOFF PASS six times, every own check, step, view and both routing trials passed, 171 minutes, 38.3 GB peak
     - +0.0085 (sign-off, func slow, spare and metal-only); +0.0918 (derivative)
     - 0.000
     - +0.076 (fast); +0.0829 (derivative)
     - 
     - 0 router; 0 deck markers
     - derivative 3,992,747 um2, 71.5% routed
   * - r36
     - `Model on the RTL's timeline, and the second stepping's port order <r36_model_rev2.rst>`_
     - reference model: 49 LATE shots calibrated (RTL 50); chosen design 3 LATE, 2,320 cycles per 1,000
     - 
     - 
     - 
     - 
     - 
     - 
   * - r37
     - `Global routing congestion of the second stepping <r37_rev2_congestion.rst>`_
     - three attempts, each to global routing and its repair on the derivative's netlist
     - +0.299 (global routes, slow, attempt 3)
     - 0.000
     - +0.072 (fast, attempt 3)
     - 95 first route, 93 after repair (r32: 894)
     - not routed in detail
     - derivative's outline, 62.5% placed, 71% after repair
   * - r38
     - `The second stepping's RTL, bench cases and probe <r38_rev2_rtl_bench.rst>`_
     - bench: 7 LATE shots, 2,290 cycles per 1,000, latency 36; locked window run fails on one probe
     - 
     - 
     - 
     - 
     - 
     - 
   * - r39
     - `The second stepping's layout and sign-off <r39_rev2_layout_signoff.rst>`_
     - sign-off: 26 checks passed; bench open, coverage, mutants and gate simulation stopped by the window run
     - +0.193 (sign-off, func slow)
     - 0.000
     - +0.063 (fast)
     - 273 first route, 253 after repair
     - 0 router; DRC clean
     - 3,992,747 um2, 71.7% routed
   * - r40
     - `The mended RTL, its directed bench and review <r40_mended_rtl.rst>`_
     - simulation: 13 directed runs, 3 listed misses; locked bench passes
     - 
     - 
     - 
     - 
     - 
     - 
   * - r41
     - `make signoff of the three revisions of the mended RTL <r41_clean_signoff_three.rst>`_
     - sign-off: compact125 PASS; 120 and 125 MHz FAIL on coverage and mutants that could not start, both passed on rerun
     - +0.198 (120 MHz), +0.052 (125 MHz), +0.129 (derivative)
     - 0.000
     - +0.049, +0.049, +0.062 (fast)
     - 183 and 100 at the last global route
     - 0 router; DRC clean
     - 4,515,461 um2 (63.4% routed); 3,992,747 um2 (72.3%)
   * - r42
     - `make signoff from a clean checkout, release 1.4 <r42_clean_signoff_release.rst>`_
     - sign-off: all three SIGNOFF PASS, every own check and view step passed
     - +0.198 (120 MHz), +0.052 (125 MHz), +0.129 (derivative)
     - 0.000
     - +0.049, +0.049, +0.062 (fast)
     - 183 and 100, as r41
     - 0 router; DRC clean
     - as r41
   * - r43
     - `Global routing trials on the 120 MHz layout <r43_global_route_120.rst>`_
     - first global route, eight trials
     - -1.484 to -0.196 on the global routes, before repair
     - 
     - 
     - 67 to 228; none at 0
     - not run
     - as r41
   * - r44
     - `Directed cases for the surviving mutants <r44_mutant_cases.rst>`_
     - simulation: 15 directed runs, 3 listed misses; mutants 100 and 95 caught; CI 28 of 30, 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - r45
     - `Split admission and word cache in the RTL <r45_word_cache.rst>`_
     - simulation: 18 directed runs, 4 listed misses; floorplans; a layout trial at 54% to GDS
     - +0.303 placed (52%, 280194d); +0.195 at GDS in the 54% trial
     - 0.000
     - +0.100 (fast, 54% trial)
     - 1,066 (54% trial)
     - 0 router (54% trial)
     - 4,682,948 um2 at 52%; 4,536,129 um2 at 54%
   * - r46
     - `make signoff of the word cache RTL <r46_word_cache_layout.rst>`_
     - sign-off: compact125 PASS; 120 MHz OPEN on the die limit; 125 MHz OPEN on the die limit
     - +0.131 (120 MHz), +0.058 (125 MHz), +0.001 (derivative)
     - 0.000
     - +0.077, +0.077, +0.084 (fast)
     - 1,034 and 1,018 at the first global route
     - 0 router; DRC clean
     - 4,682,948 um2 (63.0% routed); 3,992,747 um2 (75.0%)
   * - r47
     - `Passed slots and a third word at level 8 <r47_passed_slots.rst>`_
     - sign-off: compact125 PASS; 120 MHz OPEN on the die limit; 125 MHz FAIL on setup and 3 moved clock
       buffers
     - +0.100 (120 MHz), -0.058 (125 MHz), +0.093 (derivative)
     - -0.653 (125 MHz)
     - +0.082, +0.082, +0.064 (fast)
     - 1,476 and 1,435 at the first global route
     - 0 router; DRC clean
     - 4,724,262 um2 (63.0% routed); 3,992,747 um2 (75.4%)
   * - r48
     - `Slot layouts of cached pieces, the ECO hold and the derivative's clock tree <r48_cached_slots_eco_clock.rst>`_
     - sign-off: all three SIGNOFF PASS; the derivative's hand-off view check fails on one port
     - +0.100 (120 MHz), +0.018 (125 MHz), +0.070 (derivative)
     - 0.000
     - +0.082, +0.082, +0.048 (fast)
     - 1,476 and 1,435 at the first global route
     - 0 router; DRC clean
     - 4,724,262 um2 (63.0% routed); 3,992,747 um2 (75.4%)
   * - r49
     - `Word copies and search deadlines, the base layout's margin for the raise, the hand-off budget tolerance <r49_word_copies_base_margin.rst>`_
     - sign-off: 120 MHz SIGNOFF OPEN on the die goal; 125 MHz SIGNOFF FAIL by 0.008 ns at one endpoint; derivative SIGNOFF FAIL on setup and cells
     - +0.118 (120 MHz), -0.008 (125 MHz), -0.401 (derivative)
     - 0.000, -0.008, -13.17
     - +0.077, +0.075, +0.078 (fast)
     - 1,412 and 1,771 at the first global route
     - 0 router; DRC clean
     - 4,725,090 um2 (63.2% routed); 3,992,747 um2 (74.9%)
   * - r50
     - `The second 125 MHz ECO round, the passed list's candidate mask, power-up runs and the workload's start phases <r50_eco_round2_passed_mask.rst>`_
     - sign-off: all three SIGNOFF FAIL; 120 and 125 MHz on the cell ceiling alone, the derivative on a stale pending row (setup met) with its cell ceiling open
     - +0.091 (120 MHz), +0.058 (125 MHz), +0.036 (derivative)
     - 0.000, 0.000, 0.000
     - +0.082, +0.080, +0.011 (fast)
     - 1,269 and 502 at the first global route
     - 0 router; DRC clean
     - 4,720,953 um2 (63.2% routed); 3,992,747 um2 (75.1%)
   * - r51
     - The derivative's sign-off run again on r50's layout with the pending list of ea6408a (in the record of r50)
     - sign-off: compact125 SIGNOFF OPEN on its cell count alone
     - +0.036 (derivative)
     - 0.000
     - +0.011 (fast)
     - as r50
     - as r50
     - as r50
