# Aquifer-DCF

Aquifer-DCF is the shot-dose rule checker and fixer in the data path of a variable-shaped-beam mask
writer. It takes shots sorted by x from the fracture-and-sort stage, checks each against the shots that
overlap it, cuts overdosed overlaps out of the later shot, splits shots wider than the aperture, and hands
the result to the shot formatter. What it cannot repair it reports on a 32-bit violation stream. It is one
flat block in IHP SG13G2 with eight single-port SRAMs, to be signed off at 120 MHz and raised to 125 MHz by
a timing ECO.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of run r14, with its signal wires on Metal2 to Metal5 and the eight
macros in the four corners. `doc/images/placed.png` shows the placement of run r06.

## Targets and results

The block is **not signed off**. Each figure names the run that made it, and each run record in `runs/`
names its commit. The bench figures are from commit 77f2c7a (r07). The layout figures of r10 to r14 come from
a netlist of commit c657592, before the RTL fixes of r07, so the layout must be rebuilt from the current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.333 ns (120 MHz) | routed, sign-off setup +0.040 ns, TNS 0 | r14 |
| Hold, functional mode | 0 ns at slow and fast | +0.256 ns slow, +0.075 ns fast | r14 |
| Scan shift mode | 40 ns | hold +0.033 ns, setup -11.70 ns on the reset crossings (constraint fault) | r14 |
| Core clock after the ECO | 8.000 ns (125 MHz) | not run | |
| Cycles per 1,000 shots, sustained workload | at most 2,500 | 2,494 | r07 |
| First-record latency, both readies high | at most 36 cycles | 36 on the workload, up to 40 in directed runs | r07 |
| Size | at most 1.5 times the planned 62,000 cells | 101,650 cells counted by sign-off (107,416 from synthesis) | r10, r05 |
| Clock insertion delay, skew | 2.7 ns, 0.6 ns | 1.919 ns, 0.360 ns at slow | r14 |
| Static IR drop | 3% a rail | not judged, the power run needs a passing workload bench run | r10 |
| Utilization, aspect ratio | 52% at the floorplan, 1.55 to 1.65 | 51.9%, 1.598 (62% after routing) | r06, r14 |
| Pin sides, macro corners, routing layers | as planned | met, `make check-floorplan` | r06 |
| Equivalence of the placed netlist with the RTL | proved | proved | r06 |
| DRC, LVS, antennas | clean | LVS and antennas pass, DRC 0 markers in the rule sets finished | r10 |
| Bench on the RTL | every run passes | 4 of 11 runs pass | r07 |
| Sign-off (SIGNOFF PASS) | every check | not passed, see the open items | r10 |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model with its directed cases (`model/`, `make model`, `make model-test`).
- Full RTL of every unit at full size, with the plan's eight macros and three overlap lanes.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, scan swap and stitch, power grid,
  placement, clock tree, routing, fill and GDS. The placed design passes the floorplan and scan check, the stage checks, the scan shift
  check, the four-state check and the equivalence proof, and each of these checks fails on its planted
  fault in CI.

Open:

- Seven bench runs fail (`tb/pending` lists each with its cause): the four-entry cut table makes every fifth
  shot of a three-rectangle run LATE, consecutive splits and cuts leave at 37 to 40 cycles, and the search
  at an SRAM level takes a cycle more than its reads, so shots with many candidates pass the search
  deadline. Mutants and coverage are not counted while runs fail.
- Three unit benches (neighbor cache, dose checker, re-fracture unit) still expect the earlier deadlines
  and ports, and are listed misses of `make units`.
- Size: 101,650 cells against 93,000 allowed. The 512 right-edge tags of the expiry scanner alone take about
  19,000 cells.
- The expiry hold of the RTL lasts 16 to 60 cycles on the workload, against the 32 cycles of the interface
  specification.
- Scan shift setup misses by 11.7 ns on the reset crossings, which need a decision in the shift
  constraints. Structure (7 unread inputs not yet allowed) and crossings (156 crossings without a scheme
  entry) fail in sign-off. Power and IR drop wait for a passing workload run.
- Sign-off's layout items wait for one list of open items: the sign-off command refuses `signoff/pending`
  beside `tb/pending`, so only the bench items are listed today.
- The layout has not been rebuilt from the RTL of r07. The 125 MHz ECO and the hand-off views are not
  started.

## Using it

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, KLayout, Verilator, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which judges the design. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | every check of continuous integration (`.ci/run` calls it) |
| `make test` | the testbench through the sign-off command (`signoff run --only lock,design,bench`) |
| `make bench` | the testbench's runs and its four-state run, outside the sign-off command |
| `make model`, `make model-test` | the reference model's workload report and its directed cases |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving its database under `build/` |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make xcheck`, `make scan-check` | the four-state check after reset, and the scan shift through every chain |

`build/` is a working folder and is never committed. Every stage reruns when the content of its inputs
changes, and rebuilds from the committed files.

## Documents

- `doc/interface.rst`: ports, records, rules, registers and resets, enough to verify from.
- `doc/plan.rst`: the inside of the block, with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step that each one runs.
