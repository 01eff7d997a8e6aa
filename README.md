# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, signed off at 120 MHz and raised to 125 MHz by a
timing ECO. `aquifer_dcf_fix125` fixes a window manager fault by a functional ECO. `aquifer_dcf_spare125`
adds spare cells, and `aquifer_dcf_metal125` builds a REVISION register at 0x024 from them, metal only.

![Routed layout](doc/images/routed.png)

The routed layout of run r16: SRAMs in the corners, cells as a density shade, the clk tree in cyan and the
pclk tree in green.

## Targets and results

Every column comes from commit dc3f532. Run r31, `make signoff` on a clean checkout of it, rebuilt all five
layouts, signed each off with SIGNOFF PASS and repeated the figures of the runs named in the last row
(`runs/r31_clean_signoff_five.rst`). The commits after dc3f532 change only documents and comments. Each limit
is the specification's.

| Target | Limit | `aquifer_dcf` 120 MHz | `aquifer_dcf_eco125` | `aquifer_dcf_fix125` | `aquifer_dcf_spare125` | `aquifer_dcf_metal125` |
| --- | --- | --- | --- | --- | --- | --- |
| Setup slack, slow corner, 5% OCV | 0 ns at 8.333 ns (120 MHz), 8.000 ns (125 MHz) | +0.193 ns | +0.020 ns | +0.023 ns | +0.0085 ns | +0.0085 ns |
| Hold slack, slow and fast | 0 ns | +0.257, +0.076 ns | +0.257, +0.076 ns | +0.257, +0.076 ns | +0.257, +0.076 ns | +0.255, +0.076 ns |
| Scan shift setup (slow), hold (fast) | 0 ns at 40 ns | +7.100, +0.076 ns | +7.100, +0.076 ns | +7.100, +0.076 ns | +7.100, +0.076 ns | +7.100, +0.076 ns |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.249, 0.437 ns | 2.250, 0.438 ns | 2.251, 0.438 ns | 2.251, 0.438 ns | 2.251, 0.438 ns |
| Static IR drop, VDD and VSS | 3% a rail | 0.070%, 0.074% | 0.073%, 0.077% | 0.073%, 0.077% | 0.073%, 0.077% | 0.073%, 0.077% |
| Utilization at the floorplan, aspect ratio | 52%, 1.55 to 1.65 | 51.9% (63.5% routed), 1.597 | as 120 MHz | as 120 MHz | as 120 MHz | as 120 MHz |
| Pin sides, macro corners, routing layers | as planned | met | met | met | met | met |
| Cells touched by ECO | 4% of 112,002 in all, 1% for the fix | | 207 (0.18%) | 53 (0.05%), 236 (0.21%) in all | 0 besides 1,725 spares (1.54%), 236 (0.21%) in all | 0 (no cell added, removed, resized or moved) |
| Cycles per 1,000 shots, sustained workload | at most 2,500 | 2,467 | 2,467 | 2,467 | 2,467 | 2,467 |
| First-record latency, both readies high | at most 36 cycles | 36 | 36 | 36 | 36 | 36 |
| Logic cells, flops | at most 1.5 times 62,000 cells | 84,706, 20,757 | 84,706, 20,757 | 85,184, 20,757 | 85,184, 20,757 | 85,197, 20,757 |
| Netlists against the RTL | proved equal | proved | proved | proved (patched RTL) | proved (patched RTL) | proved (patched RTL with REVISION) |
| DRC markers, LVS, antenna faults | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| Bench runs on the RTL and netlists | every run passes | 11 of 11 | 11 of 11 | 12 of 12 | 12 of 12 | 12 of 12 |
| Line and branch coverage | 90% | 99.0%, 97.0% | 99.0%, 97.0% | 99.0%, 97.1% | 99.0%, 97.1% | 99.0%, 97.1% |
| Mutants caught, whole block and control | 85%, 70% | 90%, 90% | 90%, 90% | 90%, 90% | 90%, 90% | 90%, 90% |
| Power on the workload, typical | none | 93.7 mW | 97.5 mW | 97.6 mW | 97.6 mW | 97.6 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Run | | r16, r17, r18, r24, r31 | r17, r18, r20, r24, r31 | r27, r31 | r29, r30, r31 | r29, r30, r31 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
  reference model, the RTL (frozen at commit 5b8d582), its testbench and the eight unit benches.
- Releases 1.0, 1.0.1, 1.1 and 1.2 (`doc/releases.rst`). All five revisions above are signed off, the
  project's own checks pass on each, and `signoff/pending` is empty. `make signoff` of all five from a clean
  checkout took 198 minutes in r31.
- Hand-off views of all five revisions, a routing trial of the 125 MHz abstract, and a supply fed at the
  chip's TopMetal2 crossings (`doc/handoff.rst`, `doc/integration.rst`).
- The next stepping: 115 spare groups (1,725 cells, 1.54%) in `aquifer_dcf_spare125`, and REVISION at 0x024
  built from 28 of them by a metal-only change in `aquifer_dcf_metal125` (`doc/plan.rst`, Spare cells). Both
  are signed off in r30 and r31, and their own checks pass.

Open:

- The spare revision meets setup by 0.0085 ns (0.023 ns before), as a tie net couples onto a path (r29).
- In the two revisions of release 1.0, WINDOW_FULL can come one slot early after a cut (`doc/design_review.rst`,
  row 53). Their RTL is frozen, so this stands as their listed miss. `aquifer_dcf_fix125` fixes it.
- The 125 MHz revisions meet setup by 0.020 ns and 0.023 ns, from the queue room flag to the slot marks.
- The sustained workload gives 50 LATE shots in 4,000 (the model gives 42), more than the few in a thousand
  that the plan estimated (`doc/design_review.rst`, row 46, and run r18).
- Five mutants survive (`doc/design_review.rst`, rows 42 to 44, 51 and 52).
- The proof of the fixed revision against the release 1.0 RTL is bounded by wall time. It found a disproof
  in r28 and no answer in r27 (twice) and r31, so a register comparison decides the difference
  (`doc/releases.rst`).
- `make signoff` peaked at 44.5 GB of the machine's 47 GB in r31, with one sign-off run beside the routing
  trial's antenna decks; a larger run needs the trial moved out of its way.
- Further limits, and what was not run, are listed in `doc/integration.rst`, Known limits and open items.

## Using it

You need the tools named in `tools/README.rst`, which gives their versions and the step that each one runs,
and OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. You also need the
sign-off command `signoff`, which judges the design. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | every check of continuous integration (`.ci/run` calls it) |
| `make test` | bench, coverage and mutants through the sign-off command |
| `make bench`, `make units`, `make model` | the testbench, the unit benches, the reference model |
| `make gds`, `make eco`, `make fix125`, `make spare125`, `make metal125` | each layout, every stage saved under `build/` |
| `make fix125-signoff`, `make spare125-signoff`, `make metal125-signoff` | one revision's whole sign-off and own checks |
| `make signoff` | every layout from a clean checkout, then the sign-off, own checks and views of all five |
| `make handoff-all`, `make trial` | the hand-off views of every revision, the routing trial |

`make help` lists more targets. A stage reruns when the content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, records, rules, registers and resets, enough to verify from.
- `doc/plan.rst`: the inside of the block, with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what chip integration needs to place, feed, clock and time the block.
- `doc/handoff.rst`: the hand-off views and their check.
- `doc/releases.rst`: each release with its commit and the runs that signed it off.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step that each one runs.
