# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, signed off at 120 MHz and raised to 125 MHz by a
timing ECO. A third revision, `aquifer_dcf_fix125`, fixes a fault of the window manager by a functional ECO
on the routed 125 MHz layout.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of run r16: the eight SRAMs in the four corners, the standard cells as a
density shade, the clk tree (cyan) and the pclk tree (green) down to their last buffers, and the signal pins
on their edges. Signal wires are left out.

## Release 1.1

Release 1.1 adds the revision `aquifer_dcf_fix125`. In both revisions of release 1.0 the first piece of a cut
keeps the right-edge tag of its whole shot, so its window slot can stay taken past the interface's 32-cycle
hold and WINDOW_FULL can come one slot early (`doc/design_review.rst`, row 53). The fixed revision gives
that piece the tag of its own far edge. The RTL of release 1.0 does not change: `eco/fix125_rtl.patch`
changes the window manager of a copy, with no new flop, and `eco/fix125_tests.patch` adds the cases
`first_piece` and `first_piece_full`. The functional ECO and its timing round are recorded in run r27.

Run r28 is `make signoff` on a fresh clone of commit f7a1341 with an empty build folder. It rebuilt all three
layouts, signed all three off with SIGNOFF PASS, passed every own check and hand-off check, and repeated
every figure of r27. Later commits change only documents.

- Both new cases fail on release 1.0, `first_piece_full` also on its 125 MHz netlist, and pass on the
  patched RTL with every other bench run, `first_piece_full` also on the fixed netlists.
- `make fix125` adds 52 cells to the routed 125 MHz layout, legalizes them with every other cell locked,
  routes 139 nets again and then sizes one inverter at 8.0 ns. That touches 53 cells, 0.05% against the
  1% of its configuration, and all ECO work since the 120 MHz layout touches 236 cells, 0.21% against the 4%.
  No cell of the 125 MHz layout moved, and the clock tree, ports, pins and outline are unchanged.
- Each stage is proved equal to the patched RTL. Against the RTL of release 1.0 the proof ended with a
  disproof in r28 (744 s) and with no answer twice in r27. The register-by-register comparison with the 1.0
  netlist decides every point, and only the 20 registers of the expiry scanner's tag port differ.
- Sign-off at 8.0 ns ends SIGNOFF PASS with +0.023 ns of setup slack at slow (the 125 MHz revision has
  +0.020 ns) and +0.257 ns and +0.076 ns of hold slack at slow and fast.

## Release 1.0.1

Release 1.0.1 hands the same two signed-off layouts to chip integration with views that a chip can route
to and a supply feed that the chip can build. The RTL, the constraints and both layouts are those of
release 1.0 (commit 81a4ae6). What changed:

- The abstract opens a channel on each signal pin's own layer from the pin to the block edge, clear of
  obstructions by that layer's spacing, and still closes Metal1 to Metal5 everywhere else. Every connected
  signal pin carries its antenna figures. The view check fails an obstruction near a pin and a pin without
  its figures, each on a planted abstract.
- `make trial` routes a small top to every pin of the 125 MHz abstract, with the chip's TopMetal2 straps
  over it, and passes with no overflow, no router violation, every pin connected, a clean antenna check
  with 303 diodes at the top, and no marker of the kit's antenna deck or of its stricter copy on the merged
  GDS (r25). It fails on the release 1.0 abstract.
- Both sign-off configurations feed each rail only where the chip's TopMetal2 straps, 10 um wide every
  200 um for each net, cross the block's TopMetal1 straps: 315 VDD and 280 VSS points, written by
  `make supply-feed`. The worst drop is 0.070% and 0.074% at 120 MHz and 0.073% and 0.077% at 125 MHz
  (r24), against 0.064% to 0.068% with the whole straps held at the supply. The integration notes give the
  pitch's derivation and the 2.9% a rail left for the chip.

Run r26 is `make signoff` on a fresh clone of commit beb8920 with an empty build folder: it rebuilt both
layouts, signed both off with SIGNOFF PASS with the new feed, ran the project's own checks on both, built and
checked the hand-off views of both revisions with their planted faults, and ran the routing trial and its
faults. The figures in the column "Again in r26" of the table below come from r26. Release 1.0.1 is
commit 8bacac2, whose commits after beb8920 change only documents.
Release 1.0 is described in run r23 and in the README of commit aed6957.

## Targets and results

The block is **signed off at 120 MHz and at 125 MHz**. The whole sign-off runs r16 and r17 end SIGNOFF PASS
for the 120 MHz layout in both modes at every corner, and r20 ends SIGNOFF PASS for the 125 MHz revision,
which is the same layout after one timing ECO round. The project's own checks pass on both. Each figure
names the run that made it, and each run record in `runs/` names its commit. The layout figures of r16 come
from commit 2e0222e (RTL frozen at 5b8d582), r17 repeated the whole sign-off with the bench of commit 5c70aac
on that layout, and the ECO round of r20 was built on commit 9578711 and signed off on 3bc4347. The fixed
revision `aquifer_dcf_fix125` ends SIGNOFF PASS at 125 MHz in r27 and again in r28, from a clean checkout of
commit f7a1341 (last column).

| Target | Limit | Measured | Run, commit | Again in r26, beb8920 | Fixed revision, r27; again in r28, f7a1341 |
| --- | --- | --- | --- | --- | --- |
| Core clock, slow corner, 5% OCV | 8.333 ns (120 MHz) | sign-off setup +0.193 ns, TNS 0 | r16, 2e0222e | +0.193 ns, TNS 0 | |
| Hold, functional mode | 0 ns at slow and fast | +0.257 ns slow, +0.076 ns fast | r16, 2e0222e | +0.257 ns, +0.076 ns | |
| Scan shift mode | 40 ns | setup +7.100 ns, hold +0.076 ns fast | r16, 2e0222e | +7.100 ns, +0.076 ns | setup +7.100 ns, hold +0.076 ns fast |
| Core clock after the ECO | 8.000 ns (125 MHz) | sign-off setup +0.020 ns, TNS 0; hold +0.257 ns slow, +0.076 ns fast | r20, 3bc4347 | +0.020 ns, TNS 0; +0.257 ns, +0.076 ns | +0.023 ns, TNS 0; +0.257 ns, +0.076 ns |
| Cells touched by the ECO | at most 4% of 112,002 | 207 (0.18%): 12 added, 55 resized, 140 moved | r20, 3bc4347 | 207 (0.18%); the project's own count of distinct cells 183 (0.16%) | 53 (0.05%, at most 1%) from the 125 MHz layout: 52 added, 1 resized, none moved; 236 (0.21%) from the 120 MHz layout |
| Clock insertion and skew after the ECO | 2.7 ns, 0.6 ns | 2.250 ns, 0.438 ns at slow (`make check-clock-tree-eco`) | r20, 3bc4347 | 2.250 ns, 0.438 ns | 2.251 ns, 0.438 ns |
| Cycles per 1,000 shots, sustained workload | at most 2,500 | 2,467 | r17, 5c70aac | 2,467 | 2,467 |
| First-record latency, both readies high | at most 36 cycles | 36 | r17, 5c70aac | 36 | 36 |
| Size | at most 1.5 times the planned 62,000 cells | 84,706 logic cells, 20,757 flops | r16, 2e0222e | 84,706, 20,757 | 85,184 logic cells, 20,757 flops |
| Clock insertion delay, skew | 2.7 ns, 0.6 ns | 2.249 ns, 0.437 ns at slow (`make check-clock-tree`) | r16, 2e0222e | 2.249 ns, 0.437 ns | |
| Static IR drop | 3% a rail | 0.070% VDD, 0.074% VSS, fed at the chip's TopMetal2 crossings (0.064%, 0.065% with the whole straps fed, r16) | r24, ac259f5 | 0.070%, 0.074% | |
| Utilization, aspect ratio | 52% at the floorplan, 1.55 to 1.65 | 51.9%, 1.597 (63.5% after routing) | r16, 2e0222e | 51.9%, 1.597 (63.5%) | 1.597 (63.5% after routing) |
| Pin sides, macro corners, routing layers | as planned | met, `make check-floorplan` | r16, 2e0222e | met on the placed layout and on both routed layouts | met on the routed layout |
| Equivalence of the netlists with the RTL | proved | the placed netlist and the ECO round's netlist proved equal to the RTL by the equivalence checker, the final netlists to the synthesized one by sign-off; sign-off's own comparison with the RTL leaves 76 of 64,288 points to random simulation | r16, 2e0222e; r20, 3bc4347; r22, 9aeb2fc and e043be9 | the same | each stage proved equal to the patched RTL; against the 1.0 RTL no answer in r27, a disproof in r28; 20 tag port registers differ from the 1.0 netlist |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna faults | r16, 2e0222e | 0, clean, 0 on both layouts | 0, clean, 0 |
| Bench on the RTL and both netlists | every run passes | 11 of 11 runs, gate level from 4 starts | r17, 5c70aac | 11 of 11, gate level passes | 12 of 12 with `first_piece_full`, gate level passes; 13 of 13 with the slot check on the RTL |
| Line and branch coverage | 90% | 99.0%, 97.0% | r17, 5c70aac | 99.0%, 97.0% | 99.0%, 97.1% |
| Mutants caught, whole block and control | 85%, 70% | 90% (27 of 30), 90% (18 of 20) | r18, 73d71fd | 90%, 90% | 90%, 90% |
| LATE shots on the sustained workload | none set; the plan estimated a few in a thousand | 50 of 4,000 (12.5 in a thousand); the model gives 42 | r18, 73d71fd | 50 (the model was not run) | 50 |
| Power on the workload, typical corner | none | 93.7 mW at 120 MHz, 97.5 mW at 125 MHz | r16, 2e0222e; r20, 3bc4347 | 93.7 mW, 97.5 mW | 97.6 mW |
| Static IR drop after the ECO | 3% a rail | 0.073% VDD, 0.077% VSS, fed at the chip's TopMetal2 crossings (0.066%, 0.068% with the whole straps fed, r20) | r24, ac259f5 | 0.073%, 0.077% | 0.073%, 0.077% |
| Hand-off views of both revisions | built and checked | every view built; the own check passes on both and fails on its 9 planted faults | r23, 81a4ae6 | every view built, the abstracts open at every signal pin with antenna figures; the check passes on both and fails on its 11 planted faults | every view built; the check passes and fails on its 11 planted faults |
| Routing trial of the 125 MHz abstract at a top level | no overflow, no router violation, every pin connected, antennas clean | overflow 0, 0 violations, 301 of 301 pins, 303 diodes, 0 markers of either antenna deck | r25, 9d54836 | the same, and the closed 1.0 abstract fails on the clearance at all 301 pins | not run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at 120 MHz and at 125 MHz | r17, 5c70aac; r20, 3bc4347; r22, 9aeb2fc and e043be9; r26, beb8920; r28, f7a1341 | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS in r27 and r28 |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model with its directed cases (`model/`, `make model`, `make model-test`).
- Full RTL of every unit at full size, with the plan's eight macros and three overlap lanes. Every run of the
  top-level bench passes on the RTL and on both netlists, and all eight unit benches pass. The RTL is frozen
  at commit 5b8d582: a later change needs a reason from a report, a review or a failing test.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, scan swap and stitch, power grid,
  placement, clock tree, routing, fill and GDS, rebuilt from an empty folder by `make gds`.
- Sign-off at 125 MHz of the revision `aquifer_dcf_eco125` (`signoff/aquifer_dcf_eco125.toml`): one ECO
  round in `eco/` sizes and buffers the routed 120 MHz layout, is proved equal to the RTL, touches 0.18% of
  its cells and leaves logic, clock tree, pins and outline unchanged. `make eco` builds it and
  `make eco-signoff` signs it off. The setup margin is 0.020 ns.
- Hand-off views of both revisions, built by `make handoff-all` and checked against their layouts: GDS, LEF
  abstract, Liberty models at three corners, netlists, SPEF and stand-alone constraints for each mode and
  corner, with the ECO scripts and touched counts beside the 125 MHz views. The integration notes
  (`doc/integration.rst`) give the outline, pins, supplies, clocks, budgets, resets, test mode and scan.
- Sign-off at 120 MHz: every check of the sign-off command passes, and so do the project's own checks
  (floorplan and scan rules on the placed and on the routed layout, clock insertion and skew at every
  corner, the scan shift through all eight chains of the final netlist, the four-state check after reset on
  the RTL, the synthesized and the final netlist). The same own checks pass on the 125 MHz layout
  (`make eco-signoff-own`). Each own check fails on its planted fault, in CI or in `make signoff`.
  `signoff/pending` is empty.
- Release 1.0: the release runs r22 and the clean-checkout run r23 of `make signoff`.
- Release 1.0.1: an abstract open at every signal pin with its antenna figures, the routing trial at a top
  level (r25), and sign-off with the chip's TopMetal2 feed (r24), all again in the clean-checkout run r26.
- Release 1.1: the revision `aquifer_dcf_fix125`, whose functional ECO on the routed 125 MHz layout frees
  the first piece's slot in time (r27), signed off with its own checks and hand-off views, and all three
  revisions rebuilt and signed off again in the clean-checkout run r28.

Open:

- Five mutants survive, three of the whole block's 30 and two of the control draw's 20. For each, the review
  table gives the reasoning why no test can reach it, which the sign-off command could not prove
  (`doc/design_review.rst`, rows 42 to 44, 51 and 52).
- The sustained workload gives 12.5 LATE shots in a thousand, more than the few in a thousand that the
  plan estimated. The window reads of cache misses limit it, and the RTL is frozen
  (`doc/design_review.rst`, row 46, and run r18). Each LATE shot is passed on unchecked and reported.
- Some directed cases of the top bench accept LATE where the search reads extra words (see
  `doc/design_review.rst`).
- The 125 MHz revision meets setup by 0.020 ns at the slow corner, on the path from the window's queue
  room flag to the slot marks of the allocator. Any change to its layout needs its timing checked again.
- Sign-off's own comparison of the final netlist with the RTL rests on 20,000 random cycles for 76 of its
  64,288 compare points; the equivalence checker's proofs of the placed and the ECO netlists are complete.
- Sign-off ran without the kit's extra DRC rule sets, which it leaves out on a block of this size, and did
  not check density. Its IR drop contains the block's grid up to the chip's TopMetal2 crossings; the drop
  along the chip's straps and across TopVia2 is worked out by hand (`doc/integration.rst`, Supply).
- The project's clock check reads the flow's extraction, and differs from the sign-off command's clock
  arrivals by up to about 0.1 ns at the typical and fast corners (`doc/integration.rst`, Clocks).
- Capture cycles in test mode are not timed, and no test patterns exist.
- The routing trial used the 125 MHz abstract only, and the trial was not run without its diodes. Both
  routers tried accept wires onto pins under an obstruction, so the trial's own trace judges the
  clearance.
- In both revisions of release 1.0 the first piece of a cut keeps the right-edge tag of its whole shot, so
  its window slot can stay taken past the interface's 32-cycle hold and WINDOW_FULL can come one slot early
  (`doc/design_review.rst`, row 53). Their RTL is frozen, so this stands as their listed miss, and the
  revision `aquifer_dcf_fix125` fixes it.
- The proof of the fixed revision against the RTL of release 1.0 is bounded by wall time: it found a
  disproof in r28 (744 s, after 2,636 clock frames) and ended with no answer twice in r27, since the fix
  reaches the ports only after a cut, a stored piece and a filled window. `make fix125-equiv-release`
  therefore fails on a proof of equality or a refused run but accepts no answer, and rests the difference
  on the register-by-register comparison with the 1.0 netlist, which decides every point and which is
  itself proved equal to that RTL. The disproof's run was not replayed in simulation.
- The routing trial was not run on the fixed revision's abstract; its pins and outline are those of the
  125 MHz abstract that the trial routed, which the sign-off command's frozen check holds.
- The fixed revision's setup margin at 8.0 ns is 0.023 ns, on the same path as the 125 MHz revision's.

## Using it

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, KLayout, Verilator, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges the design. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | every check of continuous integration (`.ci/run` calls it) |
| `make test` | the testbench, coverage and mutants through the sign-off command (`signoff run --only lock,design,bench,coverage,mutants`) |
| `make bench` | the testbench's runs and its four-state run, outside the sign-off command |
| `make model`, `make model-test` | the reference model's workload report and its directed cases |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving its database under `build/` |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make check-floorplan-final`, `make check-floorplan-eco` | the same rules on the routed layout of each revision |
| `make xcheck`, `make scan-check` | the four-state check after reset, and the scan shift through every chain |
| `make gds`, `make routed-picture` | every stage to the merged GDS, and the picture of the routed design |
| `make signoff` | every stage and both ECOs from a clean checkout, the whole sign-off of all three revisions and the project's own checks, the feed points, the hand-off views with their planted faults, the routing trial, and the fixed revision's cases on release 1.0 |
| `make eco`, `make eco-signoff` | the 125 MHz revision's ECO rounds, each proved equal to the RTL, and its whole sign-off |
| `make fix125`, `make fix125-signoff` | the fixed revision's functional ECO and timing round on the 125 MHz layout, each stage proved equal to the patched RTL, and its whole sign-off with its own checks |
| `make fix125-bench`, `make fix125-shows-fault` | every bench run on the patched RTL with the slot check, and the new cases on release 1.0, each of which must fail |
| `make fix125-equiv-release` | the fixed netlist against release 1.0, which must differ at the 20 tag port registers alone |
| `make eco-floors` | the floor of each path class at 8.0 ns on the base layout |
| `make check-clock-tree` | clock insertion delay and skew over every clk sink at every corner |
| `make late-causes` | the sustained workload with a probe that counts the LATE shots by the step that gave up |
| `make handoff-all` | the hand-off views of all three revisions under `build/handoff/`, each checked against its layout |
| `make trial`, `make trial-fault` | the routing trial of the 125 MHz abstract at a small top, and the same on the release 1.0 abstract and planted cases, each of which must fail |
| `make supply-feed` | the sign-off feed points at the chip's TopMetal2 crossings, written from all three layouts and compared with all three configurations |

`build/` is a working folder and is never committed. Every stage reruns when the content of its inputs
changes, and rebuilds from the committed files.

## Documents

- `doc/interface.rst`: ports, records, rules, registers and resets, enough to verify from.
- `doc/plan.rst`: the inside of the block, with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what chip integration needs to place, feed, clock and time the block.
- `doc/handoff.rst`: the hand-off views, how they are built and how they are checked.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step that each one runs.
