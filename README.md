# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, signed off at 120 MHz and raised to 125 MHz by a
timing ECO. The derivative `aquifer_dcf_compact125` is laid out at 125 MHz in an outline 11% smaller, from
the RTL with two patches: the first piece of a cut takes the tag of its own far x edge, and a read-only
REVISION register at 0x024 reads 1.

![Routed layout](doc/images/routed.png)

The routed layout of run r16: SRAMs in the corners, cells as a density shade, the clk tree in cyan and the
pclk tree in green.

## Targets and results

The released revisions' columns come from run r35, `make signoff` on a clean checkout of commit 7075999, which rebuilt
and signed off all six released layouts (`runs/r35_clean_signoff_six.rst`). The 125 MHz column gives the range
over `aquifer_dcf_eco125`, `_fix125`, `_spare125` and `_metal125`. The second stepping `aquifer_dcf_rev2_125`
comes from runs r38 and r39 on commits aed9489 and 59fec04, its coverage and mutants from a scratch run on
84d803a (r39), and it is not signed off. Each limit is the
specification's.

| Target | Limit | `aquifer_dcf` 120 MHz | 125 MHz revisions | `_compact125` | `_rev2_125` |
| --- | --- | --- | --- | --- | --- |
| Setup slack, slow, 5% OCV | 0 ns | +0.193 ns | +0.0085 to +0.023 ns | +0.092 ns | +0.193 ns |
| Hold slack, slow and fast | 0 ns | +0.257, +0.076 | +0.255 to +0.257, +0.076 | +0.279, +0.083 | +0.227, +0.063 |
| Scan shift setup, hold | 0 ns at 40 ns | +7.100, +0.076 | +7.100, +0.076 | +6.738, +0.083 | +6.430, +0.071 |
| Clock insertion, skew, slow | 2.7 ns, 0.6 ns | 2.249, 0.437 | 2.250 to 2.251, 0.438 | 1.692, 0.346 | 1.981, 0.443 |
| Static IR drop, VDD, VSS | 3% a rail | 0.070%, 0.074% | 0.073%, 0.077% | 0.073%, 0.099% | 0.093%, 0.103% |
| Die area, um2 | 4,492,420; 4,000,000 | 4,492,418 | 4,492,418 | 3,992,747 | 3,992,747 |
| Utilization, floorplan (routed) | 52%; about 59.7% | 51.9% (63.5%) | as 120 MHz | 59.6% (71.5%) | 60.1% (71.7%) |
| Global route overflow, tracks | none | | | 894 | 273 |
| Cells touched by ECO | 4%, 1% for the fix | | 0 to 207, 236 in all | 92 port buffers | 15 port buffers |
| Spare cells | 1% to 2% | | 1,725 (1.54%) | 1,485 (1.67%) | 1,500 (1.44%) |
| Cycles per 1,000 shots; latency | 2,500; 36 | 2,467; 36 | 2,467; 36 | 2,467; 36 | 2,290; 36 |
| LATE shots in 4,000 | 8 for `_rev2_125` | 50 | 50 | 50 | 7 |
| Logic cells, flops | 93,000 cells | 84,706, 20,757 | to 85,197, 20,757 | 84,979, 20,757 | 85,004, 20,777 |
| DRC, LVS, antenna, equivalence | clean, proved | clean, proved | clean, proved | clean, proved | clean, proved |
| Bench items, RTL | every item | 15 of 15 | 15 of 15, 16 of 16 | 16 of 16 | 15 of 16 |
| Line, branch coverage | 90% | 99.0%, 97.0% | 99.0%, 97.1% | 99.0%, 97.1% | 99.7%, 98.6% (scratch) |
| Mutants caught, block, control | 85%, 70% | 90%, 90% | 90%, 90% | 90%, 90% | 90%, 85% (scratch) |
| Power on the workload, typical | none | 93.7 mW | 97.5 to 97.6 mW | 95.2 mW | 101.9 mW |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | FAIL |
| Runs | | r16 to r18, r35 | r17 to r31, r35 | r32, r34, r35 | r36 to r39 |

## What is closed and what is open

Closed: the specification, the review table (`doc/design_review.rst`), the reference model, the RTL (frozen
at commit 5b8d582), its testbench and unit benches; releases 1.0 to 1.3 (`doc/releases.rst`), all six
signed off with their own checks, views, routing trials and chip feed (`doc/handoff.rst`,
`doc/integration.rst`).

Open:

- The second stepping `aquifer_dcf_rev2_125` (the plan, section Second stepping) meets its goal of at most
  8 LATE shots and passes 26 sign-off checks, its own checks, its views and its routing trial (r39). The
  locked `window` bench run fails on one probe that its faster hand-over makes LATE at the search, which
  also stops coverage, mutants and gate simulation (`signoff/pending`, review row 72); their figures come
  from a scratch run without it, where two mutants survive that need better tests (row 76). A bench seed outside the sign-off runs shows a latency of 37 (row 73).
  `make signoff` of all seven revisions has not been run, and release 1.4 is not made.
- Global routing of the derivative and the second stepping ends over the adjusted capacity (r32, r37,
  r39); detailed routing ends clean.
- The spare revision meets setup by 0.0085 ns, as a tie net couples onto a path (r29).
- Release 1.0 can report WINDOW_FULL one slot early after a cut (review row 53); `aquifer_dcf_fix125`
  fixes it. The released revisions give 50 LATE shots in 4,000 (r18).
- Five mutants survive in the released design (review rows 42 to 44, 51 and 52).
- Further limits are in `doc/integration.rst`, Known limits and open items.

## Using it

You need the tools named in `tools/README.rst`, which gives their versions and the step that each one runs,
and OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. You also need the
sign-off command `signoff`, which judges the design. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | every check of continuous integration (`.ci/run` calls it) |
| `make test` | bench, coverage and mutants through the sign-off command |
| `make bench`, `make units`, `make model` | the testbench, the unit benches, the reference model |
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
