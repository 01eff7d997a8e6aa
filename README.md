# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, laid out for 120 MHz and raised to 125 MHz by a
timing ECO. The derivative `aquifer_dcf_compact125` is laid out at 125 MHz in an outline 15% smaller, from
the RTL with one patch, which adds a read-only REVISION register at 0x024 that reads 1.

![Routed layout](doc/images/routed.png)

The routed layout of run r47: SRAMs in the corners, cells as a density shade, the clk tree in cyan and the
pclk tree in green.

## Targets and results

Every column comes from run r47, `make signoff` on a fresh clone of commit 40984cc, which laid out the RTL
of that commit in all three revisions (`runs/r47_passed_slots.rst`). Each limit is the specification's. The
commits after 40984cc change documents, comments and a unit bench only.

| Target | Limit | `aquifer_dcf` 120 MHz | `aquifer_dcf_eco125` | `aquifer_dcf_compact125` |
| --- | --- | --- | --- | --- |
| Setup slack, slow, 5% OCV | 0 ns | +0.100 ns | -0.058 ns, 30 endpoints miss | +0.093 ns |
| Hold slack, slow and fast | 0 ns | +0.275, +0.082 ns | +0.276, +0.082 ns | +0.235, +0.064 ns |
| Scan shift setup, hold | 0 ns at 40 ns | +7.083, +0.083 ns | +7.083, +0.082 ns | +7.067, +0.064 ns |
| Clock insertion, skew, slow (own check) | 2.7 ns, 0.6 ns | 2.227, 0.570 ns | the 120 MHz tree, but the ECO round moved 3 of its buffers | 2.488, 0.733 ns, skew over the limit |
| Static IR drop, VDD, VSS | 3% a rail | 0.070%, 0.086% | 0.072%, 0.090% | 0.108%, 0.082% |
| Die area, um2 | 4,550,000; 4,000,000 | 4,724,262, over the limit | 4,724,262, over the limit | 3,992,747 |
| Utilization, floorplan (routed) | 52%; about 59.7% | 52.0% (63.0%) | 52.0% (63.1%) | 63.3% (75.4%) |
| Global route overflow, tracks | none | 1,476 | as 120 MHz | 1,435 |
| Cells touched by ECO | 4% | | 1,443 (1.18%), 1.425% by the sign-off count | 103 port buffers |
| Spare cells | 1% to 2% | | | 1,500 (1.55% of the netlist) |
| Cycles per 1,000 shots; latency | 2,500; 36 | 2,471; 36 | 2,471; 36 | 2,471; 36 |
| LATE shots in 4,000 | no goal | 44 | 44 | 44 |
| Logic cells, flops | 93,000 cells | 92,595, 21,539 | 92,595, 21,539 | 92,005, 21,539 |
| DRC, LVS, antenna, equivalence | clean, proved | clean, proved | clean, proved | clean, proved |
| Line, branch coverage | 90% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% |
| Mutants caught, block, control | 85%, 70% | 93%, 90% | 93%, 90% | 93%, 90% |
| Power on the workload, typical | none | 97.6 mW | 101.6 mW | 101.0 mW |
| Sign-off | SIGNOFF PASS with every directed run in the bench | not signed off: OPEN on the die, failing runs left out | not signed off: FAIL on setup and on 3 moved clock buffers, OPEN on the die | not signed off: PASS with failing runs left out, own clock check fails |

## What is closed and what is open

The design is not signed off. In r47 the sign-off command gave SIGNOFF PASS for the derivative, SIGNOFF OPEN
for the 120 MHz revision, whose one open item is the die limit, and SIGNOFF FAIL for the 125 MHz revision,
on setup slack and on three clock buffers that its ECO round moved. All three configurations leave
the failing directed runs `dense_alone`, `dense_cached_eight` and `suspect_pair_late_ahead` out of the bench,
because the mutant and coverage checks need every run to pass, and `dense_alone` fails on an open fault of
the function (close small shots left unchecked, below).

Closed: the specification, the review table (`doc/design_review.rst`), the layouts of the 120 MHz revision and
the derivative at their clock targets, every own check of r47 but the derivative's clock check, and releases
1.0 to 1.6 (`doc/releases.rst`) as built and checked. This tree's RTL adds the split admission by the head
bank's backlog (review row 89: `split_run` at 4.0 cycles a shot over four-piece splits and 2.0 over two-piece
splits), a word cache in the tree with three words at level 8 and passed slots in the neighbor cache (rows 92
and 99: `stored_cached`, stored shots over two, five and eight cached pieces, none LATE, at 2.00, 2.00 and
3.00 cycles a shot), and SHOT_COUNT a cycle after acceptance. The RTL of every release has the faults that the
listed misses show.

Open:

- The die. The word cache and the passed slots add 6,543 cells to the RTL before the cache, so the outline
  at the specification's 52% starting utilization is 4,724,262 um2, over the die limit of 4,550,000 that was
  set at RTL freeze for the RTL before the cache (review row 100, `signoff/pending`). The limit no longer
  describes the outline at 52%, and waits for the outline to be set again. The derivative's fixed core is
  63.3% full, and its floorplan allows up to 64%.
- The three failing directed runs, each in `signoff/pending` with its figure. Once they pass they go back
  into the directed bench of each sign-off configuration.
- The unit bench `interval_tree` fails its deadline case as a listed miss of `make units`, because its model
  has no word cache. `interval_tree_cached` runs the same cases with the cache in its model and passes.
- Global routing ends 1,476 tracks over the adjusted capacity on the 120 MHz layout and 1,435 on the
  derivative (r47), against 1,034 and 1,018 in r46 and 183 and 100 before the word cache (r41). On the 120 MHz
  layout 733 tracks lie in the north-east tree channel and 175 in the north-west one. Detailed routing ends
  clean in both.
- The derivative's own clock check fails at the slow corner: twelve capture flops of tree level 8 sit
  behind one late leaf buffer at 2.488 ns, so the skew is 0.733 ns, over the 0.6 ns limit (r47). Every other
  sink arrives within 0.600 ns of the earliest. The sign-off command's timing checks pass.
- The 125 MHz revision does not close. Its ECO round touched 1,443 cells (1.18%), against 193 in r46, and
  ended 0.027 ns short in the flow's own timing. Sign-off finds 30 endpoints short by up to 0.058 ns, most in
  the window allocator, and three clock buffers of gated clocks that the round's legalization
  moved by 0.48 to 1.44 um, which the frozen check forbids (r47).
- Close but disjoint small shots in a narrow band of y, which share one or two home slots in arrival order,
  are mostly LATE (179 of 200 back to back, r47), because the macro levels' coarse bounds make every tree
  node near them live. The cache of four copies and two compares a level gave 88 (r45), but was cut for area
  (review row 100). No mend fits the block's memories (the plan, Search; review row 86; the listed miss
  `dense_alone` of `make directed`, also in `signoff/pending`).
- Two more listed misses of `make directed`: over eight uncached pieces, 5 of 300 shots are LATE at the start
  of a dense run (row 87), and a shot behind a checked three-piece cut can be LATE where a LATE shot ahead
  let it be checked (row 88).
- Four mutants survive the mutation check of every sign-off in r47, all in the tree: 5 and 7 of the whole
  block's 30, and 96 and 106 of the control draw's 20. The first three make the changes of the earlier
  survivors 6, 25 and 94 (review row 90). The unit bench `interval_tree_cached` fails on mutant 106 in its
  case "held pair at the sixth entry", which the sign-off's check does not run.
- The logic cells are 92,595 at 120 MHz and 92,005 in the derivative, against the ceiling of 93,000 (review
  row 103).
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
