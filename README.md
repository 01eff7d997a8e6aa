# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, laid out for 120 MHz and raised to 125 MHz by a
timing ECO. The derivative `aquifer_dcf_compact125` is laid out at 125 MHz in an outline 15% smaller, from
the RTL with one patch, which adds a read-only REVISION register at 0x024 that reads 1.

![Routed layout](doc/images/routed.png)

The routed layout of run r50: SRAMs in the corners, cells as a density shade, the clk tree in cyan and the
pclk tree in green.

## Targets and results

Every column comes from run r50, `make signoff` on a fresh clone of commit 160ea8c, which laid out the RTL of
commit 577048d in all three revisions (`runs/r50_eco_round2_passed_mask.rst`). Each limit is the
specification's. The commits after 160ea8c add the power-up runs of the directed bench to CI and change
documents, the pending list and the record; they change no RTL, constraint or layout script. Run r51 is the
derivative's sign-off run again on the layout of r50, with the pending list of commit ea6408a.

| Target | Limit | `aquifer_dcf` 120 MHz | `aquifer_dcf_eco125` | `aquifer_dcf_compact125` |
| --- | --- | --- | --- | --- |
| Setup slack, slow, 5% OCV | 0 ns | +0.091 ns | +0.058 ns | +0.036 ns |
| Hold slack, slow and fast | 0 ns | +0.303, +0.082 ns | +0.303, +0.080 ns | +0.293, +0.011 ns |
| Scan shift setup, hold | 0 ns at 40 ns | +6.708, +0.082 ns | +6.712, +0.080 ns | +7.145, +0.082 ns |
| Clock insertion, skew, slow (own check) | 2.7 ns, 0.6 ns | 2.002, 0.396 ns | 2.002, 0.396 ns | 2.277, 0.350 ns |
| Static IR drop, VDD, VSS | 3% a rail | 0.092%, 0.086% | 0.095%, 0.089% | 0.090%, 0.092% |
| Die area, um2 | 4,725,090; 4,000,000 | 4,720,953 | 4,720,953 | 3,992,747 |
| Utilization, floorplan (routed) | 52%; about 59.7% | 51.9% (63.2%) | 51.9% (63.2%) | 63.2% (75.1%) |
| Global route overflow, tracks | none | 1,269, a miss | as 120 MHz | 502, a miss |
| Cells touched by ECO | 4% | | 947 (0.77%), 0.974% by the sign-off count | 99 port buffers |
| Spare cells | 1% to 2% | | | 1,500 (1.54% of the netlist) |
| Cycles per 1,000 shots; latency | 2,500; 36 | 2,471; 36 | 2,471; 36 | 2,471; 36 |
| LATE shots in 4,000 | no goal | 42 | 42 | 42 |
| Logic cells, flops | 93,000 cells | 93,137, a miss; 21,542 | 93,137, a miss; 21,542 | 93,689, a miss; 21,542 |
| DRC, LVS, antenna, equivalence | clean, proved | clean, proved | clean, proved | clean, proved |
| Line, branch coverage | 90% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% |
| Mutants caught, block, control | 85%, 70% | 93%, 90% | 93%, 90% | 93%, 90% |
| Power on the workload, typical | none | 96.8 mW | 100.8 mW | 99.5 mW |
| Sign-off | SIGNOFF PASS with every directed run in the bench | SIGNOFF FAIL on cells | SIGNOFF FAIL on cells | SIGNOFF OPEN, cells pending (r51) |

## What is closed and what is open

The design is not signed off. In r50 every timing, layout, power and function check of all three revisions
passed but one: the logic cells of each netlist are over the ceiling of 93,000. The 120 MHz revision misses
it by 137 cells, and so does the 125 MHz revision, whose netlist is the same (SIGNOFF FAIL); the derivative
misses it by 689, a listed item (SIGNOFF OPEN in r51; in r50 its run failed also on the pending row of its
setup slack, which it now meets, and which was removed after the run). All three configurations leave the eight failing directed runs
out of their bench, because the mutant and coverage checks need every run to pass, and three of them leave
shots unchecked (below).

Closed: the specification, the review table (`doc/design_review.rst`), the layouts of all three revisions at
their clock targets, the hand-off views of all three revisions with their own check, the unit benches (`make
units`, eight of eight), and releases 1.0 to 1.7 (`doc/releases.rst`) as built and checked. The 125 MHz
revision now takes two ECO rounds, the second with pin swaps, and meets setup at sign-off by 0.058 ns
(947 cells touched). The die of the 120 and 125 MHz revisions, 4,720,953 um2 at the specification's 52%, is
within its limit. The neighbor cache no longer lets a tree list entry past a shot's candidate count decide
which slots it passes over; from random power-up contents that entry had left up to 12 of 108 stored shots
over eight cached pieces LATE, and `make directed-powerup`, which CI runs, now passes at every seed (review
row 119). The workload takes 2,469.6 to 2,471.4 cycles for 1,000 shots with its first shot at each cycle from
the 15th to the 151st after the release of `rst_n`, figures that repeat every eight cycles (`make
workload-start-cycles`).

Open:

- The logic cells of the 120 and 125 MHz netlists are 93,137 against the ceiling of 93,000 (92,530 before the
  passed list's candidate mask, whose 16 gates moved synthesis by 607 cells). The same mask written with the
  candidates that the lookup already counts as pending synthesized to 92,667 in a trial and is not laid out.
  The derivative's netlist, synthesized at 8.0 ns, has 93,689; at 8.333 ns it gave 92,013 in a trial whose
  layout ended 0.044 ns worse in setup on the flow's extraction. All three stand in `signoff/pending`.
- Stored shots over cached pieces whose slots lie under more tree words at one level than the tree holds (one
  at level 5, two at level 6, three at levels 7 and 8) are mostly LATE. Over eight pieces under four words at
  levels 7 and 8 all 109 shots leave LATE (`stored_cached_spread`), and over four pieces across two level-5
  words 103 of 108 (`stored_cached_boundary`). Cached neighbors are found only through the search, and copies
  for every slot layout do not fit the cell ceiling (the plan, Word cache; review rows 114 and 118). Holding
  the rate for any slot layout needs a change of architecture, which is not designed or reviewed yet.
- Close but disjoint small shots in a narrow band of y, which share one or two home slots in arrival order,
  are mostly LATE (171 of 200 back to back, r50), because the macro levels' coarse bounds make every tree
  node near them live. No mend fits the block's memories as they are used (the plan, Search; review row 86;
  the listed miss `dense_alone`).
- Five more listed misses of `make directed`: over eight uncached pieces, 5 of 300 shots are LATE at the start
  of a dense run (row 87); a shot behind a checked three-piece cut can be LATE where a LATE shot ahead let it
  be checked (row 88); and stored shots over five cached pieces take 2.012 or 2.023 cycles a shot instead of
  2.0 at 13 of 24 starting cycles, at 26 of 41 in a field with runs over two and eight pieces, and over the
  second stack, where a beat of the tree keeps a cycle for a compare that finds nothing
  (`stored_cached_offsets`, `stored_cached_beside` and `stored_cached_second_stack`, row 109). No shot of
  `stored_cached_beside` is LATE at any of its 41 starts; a reported case of two LATE shots there was not
  reproduced (row 120). Each is in `signoff/pending` with its figure; once they pass they go back into the
  directed bench of each sign-off configuration.
- Global routing ends 1,269 tracks over the adjusted capacity on the 120 MHz layout and 502 on the
  derivative (r50), against 183 and 100 before the word cache (r41). Detailed routing ends clean in both.
- Margins are thin: the derivative's hold slack at the fast corner is +0.011 ns, and its setup slack
  +0.036 ns; its placement is not held to the input pins, so another synthesis can put the input unit's
  compare of a new field far from them again, as in r49 (-0.401 ns).
- Four mutants survive the mutation check of every sign-off in r50, all in the tree: 5 and 7 of the whole
  block's 30, and 96 and 106 of the control draw's 20. The first three make the changes of the earlier
  survivors 6, 25 and 94 (review row 90). The reasoning that 25 (now mutant 7) cannot change the ports
  rested on level 7's last read at age 19, which is now 23, so it no longer holds and is untested. The unit
  bench `interval_tree` fails on mutant 106 in its case
  "held pair at the sixth entry", which the sign-off's check does not run.
- The reference model keeps the earlier timeline: it has neither the level-8 read in the write slot nor the
  word cache, the passed slots, the new deadlines and admission limits, so its LATE and cycle figures are
  not the RTL's.
- Further limits are in `doc/integration.rst`, Known limits and open items.

## Using it

You need the tools named in `tools/README.rst`, which gives their versions and the step that each one runs,
and OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. You also need the
sign-off command `signoff`, which judges the design. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | every check of continuous integration (`.ci/run` calls it) |
| `make test` | bench, coverage and mutants through the sign-off command |
| `make bench`, `make directed`, `make units`, `make model` | the testbench, the directed bench, the unit benches, the reference model |
| `make directed-powerup`, `make workload-start-cycles` | directed runs from random power-up contents; the workload at every start cycle |
| `make gds`, `make eco`, `make compact125` | each layout, every stage saved under `build/` |
| `make eco-signoff`, `make compact125-signoff` | one revision's whole sign-off and own checks |
| `make signoff` | every layout from a clean checkout, then the sign-off, own checks and views of all three |
| `make handoff-all`, `make trial`, `make trial-compact125` | the hand-off views of every revision, the routing trials |

`make help` lists more targets. A stage reruns when the content of its inputs changes.

The functional ECO `aquifer_dcf_fix125`, the spare-cell revision `aquifer_dcf_spare125`, the metal-only
revision `aquifer_dcf_metal125` and the second stepping `aquifer_dcf_rev2_125` are not built by this tree.
Their scripts, patches and configurations are kept, and they run at commit d21a9d9.

## Documents

- `doc/interface.rst`: ports, records, rules, registers and resets, enough to verify from.
- `doc/plan.rst`: the inside of the block, with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what chip integration needs to place, feed, clock and time the block.
- `doc/handoff.rst`: the hand-off views and their check.
- `doc/releases.rst`: each release with its commit and the runs that signed it off.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step that each one runs.
