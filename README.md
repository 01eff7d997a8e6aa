# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, signed off at 120 MHz and raised to 125 MHz by a
timing ECO. `aquifer_dcf_fix125` fixes a window manager fault by a functional ECO. `aquifer_dcf_spare125`
adds spare cells, and `aquifer_dcf_metal125` builds a REVISION register at 0x024 from them, metal only.
`aquifer_dcf_compact125` is the function of `aquifer_dcf_metal125` at 125 MHz in an outline 11% smaller.

![Routed layout](doc/images/routed.png)

The routed layout of run r16: SRAMs in the corners, cells as a density shade, the clk tree in cyan and the
pclk tree in green.

## Targets and results

Every figure comes from commit 7075999. Run r35, `make signoff` on a clean checkout of it, rebuilt all six
layouts, signed each off with SIGNOFF PASS and found the figures of the runs named in the last row again
(`runs/r35_clean_signoff_six.rst`). The commits after 7075999 change only documents and pictures. The
125 MHz column gives the range over `aquifer_dcf_eco125`, `_fix125`, `_spare125` and `_metal125`, in the
released outline. Each limit is the specification's.

| Target | Limit | `aquifer_dcf` 120 MHz | 125 MHz revisions | `aquifer_dcf_compact125` |
| --- | --- | --- | --- | --- |
| Setup slack, slow corner, 5% OCV | 0 ns at 8.333 ns, 8.000 ns | +0.193 ns | +0.0085 to +0.023 ns | +0.092 ns |
| Hold slack, slow and fast | 0 ns | +0.257, +0.076 ns | +0.255 to +0.257, +0.076 ns | +0.279, +0.083 ns |
| Scan shift setup (slow), hold (fast) | 0 ns at 40 ns | +7.100, +0.076 ns | +7.100, +0.076 ns | +6.738, +0.083 ns |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.249, 0.437 ns | 2.250 to 2.251, 0.438 ns | 1.692, 0.346 ns |
| Static IR drop, VDD and VSS | 3% a rail | 0.070%, 0.074% | 0.073%, 0.077% | 0.073%, 0.099% |
| Die area | 4,492,420 um2; 4,000,000 um2 for the derivative | 4,492,418 um2 | 4,492,418 um2 | 3,992,747 um2 |
| Utilization at the floorplan (routed), aspect | 52% (about 59.7% derivative), 1.55 to 1.65 | 51.9% (63.5%), 1.597 | as 120 MHz | 59.6% (71.5%), 1.602 |
| Pin sides, macro corners, routing layers | as planned | met | met | met |
| Cells touched by ECO | 4% of 112,002, 1% for the fix | | 0 to 207; 236 (0.21%) in all | 92 port buffers |
| Spare cells | 1% to 2% | | 1,725 (1.54%) in spare, metal | 1,485 (1.67%) |
| Cycles per 1,000 shots; first-record latency | 2,500; 36 cycles | 2,467; 36 | 2,467; 36 | 2,467; 36 |
| Logic cells, flops | 1.5 times 62,000 cells | 84,706, 20,757 | 84,706 to 85,197, 20,757 | 84,979, 20,757 |
| Netlists against the RTL | proved equal | proved | proved | proved (metal-only revision's RTL) |
| DRC markers, LVS, antenna faults | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| Sign-off bench items, RTL and netlists | every item passes | 15 of 15 | 15 of 15, 16 of 16 | 16 of 16 |
| Line and branch coverage | 90% | 99.0%, 97.0% | 99.0%, 97.0% to 97.1% | 99.0%, 97.1% |
| Mutants caught, block and control | 85%, 70% | 90%, 90% | 90%, 90% | 90%, 90% |
| Power on the workload, typical | none | 93.7 mW | 97.5 to 97.6 mW | 95.2 mW |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS |
| Runs | | r16 to r18, r24, r31, r35 | r17 to r31, r35 | r32, r34, r35 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
  reference model, the RTL (frozen at commit 5b8d582), its testbench and the eight unit benches.
- Releases 1.0 to 1.3 (`doc/releases.rst`). All six revisions are signed off, the project's own checks pass
  on each, and `signoff/pending` is empty. `make signoff` of all six from a clean checkout took 171 minutes
  in r35 and peaked at 38.3 GB of memory.
- Hand-off views of all six revisions, routing trials of the 125 MHz and the derivative's abstracts, and a
  supply fed at the chip's TopMetal2 crossings (`doc/handoff.rst`, `doc/integration.rst`).
- The next stepping: 1,725 spares in `aquifer_dcf_spare125`, and REVISION at 0x024 built from 28 of them by a
  metal-only change in `aquifer_dcf_metal125` (`doc/plan.rst`, Spare cells).
- The derivative `aquifer_dcf_compact125`: the next stepping's function in 3,992,747 um2, 11.1% less, at the
  first attempt, with REVISION from tie cells of its own and spares designed in (`doc/plan.rst`, Derivative
  in a smaller outline).

Open:

- The derivative's first global route ends 894 tracks over the adjusted capacity, in the two north channels
  mainly; every edge keeps free tracks and detailed routing ends clean (r32).
- The derivative's input ports needed buffers for their timing model to hold its tolerance (r33, r34); the
  released layouts keep port wires of up to 1.3 mm, whose models lie within 0.038 ns.
- The spare revision meets setup by 0.0085 ns, as a tie net couples onto a path (r29); the other 125 MHz
  revisions by 0.020 and 0.023 ns, from the queue room flag to the slot marks.
- In release 1.0, WINDOW_FULL can come one slot early after a cut (`doc/design_review.rst`, row 53); its RTL
  is frozen, and `aquifer_dcf_fix125` fixes it.
- The sustained workload gives 50 LATE shots in 4,000 (the model gives 42), more than the plan estimated
  (`doc/design_review.rst`, row 46, and run r18).
- Five mutants survive (`doc/design_review.rst`, rows 42 to 44, 51 and 52).
- The proof of the fixed revision against the release 1.0 RTL is bounded by wall time, so a register
  comparison decides the difference (`doc/releases.rst`).
- Further limits, and what was not run, are in `doc/integration.rst`, Known limits and open items.

## Using it

You need the tools named in `tools/README.rst`, which gives their versions and the step that each one runs,
and OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. You also need the
sign-off command `signoff`, which judges the design. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | every check of continuous integration (`.ci/run` calls it) |
| `make test` | bench, coverage and mutants through the sign-off command |
| `make bench`, `make units`, `make model` | the testbench, the unit benches, the reference model |
| `make gds`, `make eco`, `make fix125`, `make spare125`, `make metal125`, `make compact125` | each layout, every stage saved under `build/` |
| `make fix125-signoff`, `make metal125-signoff`, `make compact125-signoff` | one revision's whole sign-off and own checks |
| `make signoff` | every layout from a clean checkout, then the sign-off, own checks and views of all six |
| `make handoff-all`, `make trial`, `make trial-compact125` | the hand-off views of every revision, the routing trials |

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
