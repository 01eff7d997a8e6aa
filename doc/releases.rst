Releases
========

Aquifer-DCF is released as a set of revisions of one block, each judged by the sign-off command with its own
configuration in ``signoff/``. Each release below names its commit and the runs that judged it, the last of
them a ``make signoff`` from a clean checkout. No release is signed off while a directed run fails: the
configurations leave the failing runs out of their bench, and the RTL of every release has their faults. The figures of each run are in its record under ``runs/``, and the
README gives the current ones against each target.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 30

   * - Release
     - Commit
     - Revisions
     - Runs
   * - 1.7
     - 91f0774, built from 5df6fa7
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``, ``aquifer_dcf_compact125``, laid out anew with the ECO hold and
       the derivative's routed clock repair
     - r48
   * - 1.6
     - 60de0b4, built from 40984cc
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``, ``aquifer_dcf_compact125``, laid out anew with the passed slots
     - r47
   * - 1.5
     - 439a8ec, built from 55981d6
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``, ``aquifer_dcf_compact125``, laid out anew with the word cache
     - r45, r46
   * - 1.4
     - 9a59c51
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``, ``aquifer_dcf_compact125``, laid out anew from the mended RTL
     - r40, r41, r42
   * - 1.3
     - 7075999
     - ``aquifer_dcf_compact125``, and the five of release 1.2
     - r32 to r35
   * - 1.2
     - dc3f532
     - ``aquifer_dcf_spare125``, ``aquifer_dcf_metal125``, and the three of release 1.1
     - r29, r30, r31
   * - 1.1
     - f7a1341
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``, ``aquifer_dcf_fix125``
     - r27, r28
   * - 1.0.1
     - 8bacac2, built from beb8920
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``
     - r24, r25, r26
   * - 1.0
     - 81a4ae6
     - ``aquifer_dcf``, ``aquifer_dcf_eco125``
     - r16, r17, r18, r20, r22, r23

Release 1.7
-----------

Release 1.7 carries the RTL of commit 40984cc, as release 1.6 did, into all three revisions, with the die
limit of both released revisions set to the outline at 52% of that RTL, the 125 MHz ECO round holding every
clock-net driver in place, and the derivative's routed clock tree evened out in its finish stage. The design
review (rows 108 to 111) covers the slot layouts of cached pieces, which this release does not mend.

Release 1.7 is 91f0774, built from 5df6fa7. Run r48 is ``make signoff`` on a fresh clone of commit
5df6fa7; it laid out all three revisions from synthesis. Later commits change documents and the text of
listed misses only.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (r48)
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at slow; hold slack at slow and fast
     - +0.100; +0.275, +0.082 ns
     - +0.018; +0.276, +0.082 ns
     - +0.070; +0.267, +0.048 ns
   * - Die; utilization at the floorplan and routed
     - 4,724,262 um\ :sup:`2`; 52.0%, 63.0%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 63.3%, 75.4%
   * - Cells touched by the last ECO stage
     - 
     - 1,453 (1.19%); 1.438% by the sign-off command's count
     - 103 port buffers
   * - Workload: cycles per 1,000 shots, latency, LATE
     - 2,471, 36, 44
     - 2,471, 36, 44
     - 2,471, 36, 44

Release 1.7 is not signed off. Five runs of ``make directed`` fail as listed misses, each also in
``signoff/pending``: ``dense_alone``, ``dense_cached_eight``, ``suspect_pair_late_ahead``,
``stored_cached_second_stack`` and ``stored_cached_offsets``. The configurations leave them out of their
bench, so the verdicts above do not cover them. The derivative's hand-off views fail their own check on
``scan_out[3]`` by 0.015 ns past its tolerance, so the view chain of r48 fails. Global routing ends 1,476 and
1,435 tracks over the adjusted capacity, and detailed routing ends clean.

Release 1.6
-----------

Release 1.6 carries the RTL of commit 40984cc (run r47) into all three revisions. The neighbor cache passes
over slots whose record ends left of the shots, and level 8 of the tree holds three words, so that stored
shots over eight cached pieces are checked at three cycles a shot with none LATE. The design review (rows 99
and 101 to 107) covers the changed plan. The derivative places at a density of 0.67. All three layouts were
laid out anew from synthesis.

Release 1.6 is 60de0b4. Run r47 is ``make signoff`` on a fresh clone of commit 40984cc. Its first start
stopped when the disk filled at the derivative's ECO stage, and the same command ran again in the same
folder once space was freed. Later commits change documents, comments and a unit bench only.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (r47)
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 checks passed, the die open
     - SIGNOFF FAIL, 27 checks passed: setup slack and the frozen clock tree fail, the die open
     - SIGNOFF PASS, 30 checks
   * - Setup slack at slow; hold slack at slow and fast
     - +0.100; +0.275, +0.082 ns
     - -0.058; +0.276, +0.082 ns
     - +0.093; +0.235, +0.064 ns
   * - Die; utilization at the floorplan and routed
     - 4,724,262 um\ :sup:`2`; 52.0%, 63.0%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 63.3%, 75.4%
   * - Cells touched by the last ECO stage
     - 
     - 1,443 (1.18%); 1.425% by the sign-off command's count
     - 103 port buffers
   * - Workload: cycles per 1,000 shots, latency, LATE
     - 2,471, 36, 44
     - 2,471, 36, 44
     - 2,471, 36, 44

Release 1.6 is not signed off. The die of the 120 and 125 MHz revisions, 4,724,262 um\ :sup:`2` at the
specification's 52% starting utilization, is over the limit of 4,550,000 um\ :sup:`2` that was set for the
RTL before the word cache, and that limit stands in ``signoff/pending``. The 125 MHz revision fails: its ECO
round leaves 30 endpoints short by up to 0.058 ns and moved three clock buffers of gated clocks, so it is not
for use. The derivative's own clock check fails on a skew of 0.733 ns at the slow corner, over the limit of
0.6 ns. Three runs of ``make directed`` fail as listed misses, each also in ``signoff/pending``:
``dense_alone``, ``dense_cached_eight`` and ``suspect_pair_late_ahead``. The configurations leave them out of
their bench, so the verdicts above do not cover them. The unit bench ``interval_tree`` is a listed miss of
``make units``, since its model has no word cache. Global routing ends 1,476 and 1,435 tracks over the
adjusted capacity, and detailed routing ends clean.

Release 1.5
-----------

Release 1.5 carries the RTL of commit 6ff7424 (run r45) into all three revisions. It admits split shots by
the head bank's backlog, so that runs of four-piece and two-piece splits pass at four and two cycles a shot,
keeps two copies of macro words in each SRAM level of the tree, so that stored shots over two to five cached
pieces are checked at two cycles a shot, and counts SHOT_COUNT a cycle after acceptance. The design review
(rows 89 and 92 to 100) covers the changed plan. All three layouts were laid out anew from synthesis.

Release 1.5 is 439a8ec. Run r46 is ``make signoff`` on a fresh clone of commit 55981d6 with an empty
build folder. Commit 7f4ef31 gave the 120 and 125 MHz configurations the feed points of the larger outline,
and their sign-off ran with them. Later commits change documents and comments only.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (r46)
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 checks passed, the die open
     - SIGNOFF OPEN, 29 checks passed, the die open
     - SIGNOFF PASS, 30 checks
   * - Setup slack at slow; hold slack at slow and fast
     - +0.131; +0.274, +0.077 ns
     - +0.058; +0.274, +0.077 ns
     - +0.001; +0.272, +0.084 ns
   * - Die; utilization at the floorplan and routed
     - 4,682,948 um\ :sup:`2`; 52.0%, 63.0%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 62.8%, 75.0%
   * - Cells touched by the last ECO stage
     - 
     - 0.194% by the sign-off command's count
     - 108 port buffers
   * - Workload: cycles per 1,000 shots, latency, LATE
     - 2,476, 36, 52
     - 2,476, 36, 52
     - 2,476, 36, 52

Release 1.5 is not signed off. The die of the 120 and 125 MHz revisions, 4,682,948 um\ :sup:`2` at the
specification's 52% starting utilization, is over the limit of 4,550,000 um\ :sup:`2` that was set for the
RTL before the word cache, and that limit stands in ``signoff/pending``. Four runs of ``make directed`` fail
as listed misses, each also in ``signoff/pending``: ``dense_alone``, ``dense_cached_eight``,
``suspect_pair_late_ahead`` and ``stored_cached`` over eight pieces. The configurations leave them out of
their bench, so the verdicts above do not cover them. The unit bench ``interval_tree`` is a listed miss of
``make units``, since its model has no word cache. Global routing ends 1,034 and 1,018 tracks over the
adjusted capacity in the two layouts made from synthesis, and detailed routing ends clean.

Release 1.4
-----------

Release 1.4 carries the mended RTL (commit fd1ccea, run r40) into all three revisions. The RTL mends the
faults of the dose check behind running cut stores, the waits past the 36-cycle bound, the dense shots with
cached neighbors, the far edges of zero-size shots, STATUS.READY after a limit write and a short core reset;
the directed bench ``tb/directed_tb.sv`` holds a run for each, and the design review (rows 77 to 90) covers
the changed plan. The first piece's tag fix, until now the patch of the functional ECO, is part of ``rtl/``.
``aquifer_dcf`` and ``aquifer_dcf_compact125`` were laid out anew from synthesis, and ``aquifer_dcf_eco125``
is a new timing ECO round on the 120 MHz layout. The functional ECO, spare-cell, metal-only and second
stepping revisions of releases 1.1 to 1.3 are not rebuilt; their scripts run at commit d21a9d9.

Release 1.4 is commit 9a59c51. Run r42 is ``make signoff`` on a fresh clone of it with an empty build folder.
It rebuilt the three layouts byte for byte as r41 had, signed each off with SIGNOFF PASS, passed every own
check, feed check, view check and both routing trials, and every record check found the figures of r41
again. It took 196 minutes and peaked at 38 GB of memory.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (r41, r42)
     - ``aquifer_dcf``
     - ``aquifer_dcf_eco125``
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack at slow; hold slack at slow and fast
     - +0.198; +0.233, +0.049 ns
     - +0.052; +0.229, +0.049 ns
     - +0.129; +0.289, +0.062 ns
   * - Die; utilization at the floorplan and routed
     - 4,515,461 um\ :sup:`2`; 51.9%, 63.4%
     - as 120 MHz
     - 3,992,747 um\ :sup:`2`; 60.1%, 72.3%
   * - Cells touched by the last ECO stage
     - 
     - 0.133% by the sign-off command's count
     - 104 port buffers
   * - Workload: cycles per 1,000 shots, latency, LATE
     - 2,477, 36, 54
     - 2,477, 36, 54
     - 2,477, 36, 54

Release 1.4 is not signed off. Three runs of ``make directed`` fail as listed misses, each also in
``signoff/pending``: close but disjoint small shots in a narrow band of y (``dense_alone``), the warm-up of a
run over eight cached pieces (``dense_cached_eight``) and a held pair behind a checked three-piece cut
(``suspect_pair_late_ahead``). The three sign-off configurations leave them out of their bench, because the
mutant and coverage checks need every run to pass, so the verdicts above do not cover them, and
``dense_alone`` fails on an open fault of the dose check.
Global routing ends 183 and 100 tracks over the adjusted capacity in the two layouts made from synthesis,
and detailed routing ends clean. The commits after 9a59c51 add the directed runs ``single_piece_cut`` and
``tag_column`` to the bench and to the three sign-off configurations (r44), and change documents and run
records.

Release 1.3
-----------

Release 1.3 adds ``aquifer_dcf_compact125``, the derivative for a cost-reduced chip: the function of the next
stepping (the metal-only revision's patched RTL, with REVISION) at 125 MHz, laid out anew from synthesis in a
slot of at most 4,000,000 um\ :sup:`2`. Its die is 2,520.96 x 1,583.82 um, 3,992,747 um\ :sup:`2`, 11.1% less
than the released 4,492,418 um\ :sup:`2`, with the pins on the same sides and in the same order and the SRAMs
in the same corners (the plan, section Derivative in a smaller outline; the integration notes, section
Derivative in a smaller outline). It was met at the first attempt. Run r32 records its build, stage by
stage, and its first sign-off.

The five released revisions keep their layouts: the flow scripts that the derivative generalized take a
fixed core, pin order and held cells only from a settings file that sets them. Their final DEF files, from
the die area on, equal those of a build of release 1.2's commit dc3f532 (``make released-compare``, runs r33
and r35).

The first ``make signoff`` of six (run r33, on 2857157) stopped when the derivative's timing model missed
the views' tolerance by 1 ps at an input whose pin drove a 1.2 mm wire. Commit 7075999 buffers the
derivative's far input ports in its last ECO stage (run r34; the plan, section Input port buffers).

Release 1.3 is commit 7075999. Run r35 is ``make signoff`` on a fresh clone of it with an empty build folder.
It rebuilt all six layouts and signed each off with SIGNOFF PASS, every own check, further step, feed check,
view check and both routing trials passed, and every record check found its figures again. It took
171 minutes and peaked at 38.3 GB of memory. The commits after 7075999 change only documents and pictures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - ``aquifer_dcf_compact125``
   * - Sign-off verdict at 8.0 ns (r32 with ``--record``; r35)
     - SIGNOFF PASS, 31 checks; 32 checks
   * - Setup slack at slow, hold slack at slow and fast (r32, r35)
     - +0.092, +0.279, +0.083 ns
   * - Die, core, utilization at the floorplan and routed (r32, r35)
     - 3,992,747 um\ :sup:`2`; 2,500.80 x 1,561.14 um; 59.6%, 71.5%
   * - Spare cells (r32, r35)
     - 99 groups, 1,485 cells (1.67%); the farthest logic cell outside the channels 144.5 um from a group
   * - Proof against the RTL (r32, r35)
     - the REVISION step's netlist and the routed netlist proved equal to the metal-only revision's patched RTL
   * - Hand-off views and their check, routing trial (r35)
     - built, checked, planted views caught; trial passed every criterion, 0 antenna markers

Release 1.2
-----------

Release 1.2 prepares the next stepping. ``aquifer_dcf_spare125`` puts 115 groups of spare cells into the
routed layout of ``aquifer_dcf_fix125``, and ``aquifer_dcf_metal125`` is a metal-only change on those spare
cells that adds a read-only REVISION register at offset 0x024. Run r29 records both ECO stages and run r30
their sign-off in a clean checkout of commit 71b5d3c.

Release 1.2 is commit dc3f532. Its stages are those of 71b5d3c; it changes only how ``make signoff`` shares
the machine's memory between its runs. Run r31 is ``make signoff`` on a fresh clone of dc3f532 with an empty
build folder. It rebuilt all five layouts and signed each off with SIGNOFF PASS, every own check, further
step, feed check, view check and the routing trial passed, and every figure of r27 to r30 came out again. It
took 198 minutes. The commits after dc3f532 change only documents and comments.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``aquifer_dcf_spare125``
     - ``aquifer_dcf_metal125``
   * - Sign-off verdict at 8.0 ns (r30; r31 with the record and faults checks)
     - SIGNOFF PASS, 31 checks; 32 checks
     - SIGNOFF PASS, 31 checks; 32 checks
   * - Setup slack at slow, hold slack at slow and fast (r30, r31)
     - +0.0085, +0.257, +0.076 ns
     - +0.0085, +0.255, +0.076 ns
   * - Cells touched, against the configuration's limit (r29, r30, r31)
     - 0 besides 1,725 spares (1.54%, within 1% to 2%); 236 (0.21%) from the 120 MHz layout
     - none added, removed, resized or moved (0)
   * - Proof against the RTL (r29, again in r31)
     - proved equal to the fixed revision's patched RTL
     - proved equal to its patched RTL; against the spare netlist exactly ``read_data[0]`` and
       ``slave_error`` differ
   * - Hand-off views and their check (r30, r31)
     - built, checked, 11 planted views caught
     - built, checked, 11 planted views caught

Release 1.1
-----------

Release 1.1 is commit f7a1341. It adds ``aquifer_dcf_fix125`` and keeps both revisions of release 1.0 as
they were. In release 1.0 the first piece of a cut keeps the right-edge tag of its whole shot. Its window
slot can then stay taken past the interface's 32-cycle hold, and WINDOW_FULL can come one slot early (the
design review, row 53). The fixed revision gives that piece the tag of its own far edge.

The RTL of release 1.0 does not change. ``eco/fix125_rtl.patch`` changes the window manager of a copy with no
new flop, and ``eco/fix125_tests.patch`` adds the cases ``first_piece`` and ``first_piece_full``. Run r27
records the functional ECO and its timing round. ``make fix125`` adds 52 cells to the routed 125 MHz layout,
legalizes them with every other cell locked, routes 139 nets again, and then sizes one inverter at 8.0 ns.
No cell of the 125 MHz layout moves, and its clock tree, ports, pins and outline stay unchanged.

Run r28 is ``make signoff`` on a fresh clone of commit f7a1341 with an empty build folder. It rebuilt all three
layouts and signed each off with SIGNOFF PASS. Every own check and hand-off check passed, and every figure of
r27 came out again. The commits after f7a1341, up to 6005243, change only documents.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure of ``aquifer_dcf_fix125``
     - r27, again in r28
   * - Setup slack at slow, 8.0 ns
     - +0.023 ns, on the same path as the 125 MHz revision's +0.020 ns
   * - Hold slack at slow and fast
     - +0.257 ns, +0.076 ns
   * - Cells touched from the 125 MHz layout
     - 53 (0.05% against 1%), with 52 added, 1 resized and none moved
   * - Cells touched by all ECO work from the 120 MHz layout
     - 236 (0.21% against 4%)
   * - Bench
     - 12 of 12 runs with ``first_piece_full``, gate level passes, and 13 of 13 with the slot check on the
       RTL
   * - Logic cells, flops
     - 85,184, 20,757
   * - Utilization after routing, aspect ratio
     - 63.5%, 1.597
   * - Hand-off views
     - every view built, and the check passes and fails on its 11 planted faults
   * - Routing trial
     - not run
   * - Sign-off
     - SIGNOFF PASS

Both new cases fail on release 1.0, and ``first_piece_full`` also fails on its 125 MHz netlist. Both pass on
the patched RTL with every other bench run, and ``first_piece_full`` also passes on the fixed netlists. Each
stage is proved equal to the patched RTL.

The proof against the RTL of release 1.0 is bounded by wall time. It found a disproof in r28 (744 s, after
2,636 clock frames) and ended with no answer twice in r27, because the fix reaches the ports only after a cut,
a stored piece and a filled window. ``make fix125-equiv-release`` therefore fails on a proof of equality or a
refused run but accepts no answer. It rests the difference on a register-by-register comparison with the 1.0
netlist, which is itself proved equal to that RTL. That comparison decides every point, and only the 20
registers of the expiry scanner's tag port differ. The run of the disproof was not replayed in simulation.

The routing trial was not run on the fixed revision's abstract. Its pins and outline are those of the
125 MHz abstract that the trial routed, and the sign-off command's frozen check holds them.

Release 1.0.1
-------------

Release 1.0.1 is commit 8bacac2. It hands the two layouts of release 1.0 to chip integration with views
that a chip can route to and a supply feed that the chip can build. The RTL, the constraints and both
layouts are those of release 1.0 (commit 81a4ae6).

The abstract opens a channel on each signal pin's own layer from the pin to the block edge, clear of
obstructions by that layer's spacing, and still closes Metal1 to Metal5 everywhere else. Every connected
signal pin carries its antenna figures. The view check fails an obstruction near a pin and a pin without
its figures, each on a planted abstract.

``make trial`` routes a small top to every pin of the 125 MHz abstract, with the chip's TopMetal2 straps over
it. In r25 (commit 9d54836) it passed with overflow 0, no router violation, 301 of 301 pins connected, a clean
antenna check with 303 diodes at the top, and no marker of the kit's antenna deck or of its stricter copy on
the merged GDS. It fails on the release 1.0 abstract, on the clearance at all 301 pins. The trial used the
125 MHz abstract only and was not run without its diodes. Both routers that were tried accept wires onto
pins under an obstruction, so the trial's own trace judges the clearance (the integration notes, Routing
trial).

Both sign-off configurations feed each rail only where the chip's TopMetal2 straps, 10 um wide every 200 um
for each net, cross the block's TopMetal1 straps. ``make supply-feed`` writes the 315 VDD and 280 VSS points.
The integration notes, section Supply, derive the pitch and give the 2.92% a rail left for the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst static drop, VDD and VSS
     - 120 MHz
     - 125 MHz
   * - Fed at the chip's crossings (r24, commit ac259f5)
     - 0.070%, 0.074%
     - 0.073%, 0.077%
   * - Whole straps held at the supply (r16, r20)
     - 0.064%, 0.065%
     - 0.066%, 0.068%

Run r26 is ``make signoff`` on a fresh clone of commit beb8920 with an empty build folder. It rebuilt both
layouts and signed both off with SIGNOFF PASS with the new feed. It ran the project's own checks on both,
built and checked the hand-off views of both revisions with their 11 planted faults, and ran the routing
trial and its faults. Every figure of release 1.0 came out again. Its count of distinct cells touched by the
ECO is 183 (0.16%), against the 207 of sign-off's frozen check. The commits after beb8920 change only
documents.

Release 1.0
-----------

Release 1.0 is the design, constraints, flow and checks of commit 81a4ae6, with two revisions.
``aquifer_dcf`` runs at 120 MHz with ``signoff/aquifer_dcf.toml``. ``aquifer_dcf_eco125`` runs at 125 MHz
with ``signoff/aquifer_dcf_eco125.toml``, and is the same layout after one timing ECO round in ``eco/``. The
round sizes and buffers the routed 120 MHz layout, adds 12 cells, resizes 55 and moves 140 (207, 0.18% of
112,002), is proved equal to the RTL, and leaves the logic, clock tree, pins and outline unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Run
     - Commit
     - What it gave
   * - r16
     - 2e0222e, RTL frozen at 5b8d582
     - the 120 MHz layout and its figures, SIGNOFF PASS
   * - r17
     - 5c70aac, the bench on the r16 layout
     - bench, coverage, throughput and latency, SIGNOFF PASS
   * - r18
     - 73d71fd
     - mutants (27 of 30, 18 of 20) and LATE shots
   * - r20
     - built on 9578711, signed off on 3bc4347
     - the ECO round and SIGNOFF PASS at 125 MHz
   * - r22
     - 9aeb2fc and e043be9
     - ``signoff run --release`` on both revisions, passed with nothing pending
   * - r23
     - 81a4ae6
     - ``make signoff`` from a clean checkout, both revisions rebuilt and signed off, hand-off views checked
       against 9 planted faults

The bench passes 11 of 11 runs on the RTL and on both netlists, its gate-level runs from 4 starts. The
equivalence checker proves the placed netlist and the ECO round's netlist equal to the RTL, and sign-off
proves the final netlists equal to the synthesized one. Sign-off's own comparison with the RTL leaves 76 of
64,288 points to random simulation. The project's own checks pass on both layouts. They are the floorplan and
scan rules on the placed and the routed layout, clock insertion and skew at every corner, the scan shift
through all eight chains, and the four-state check after reset on the RTL, the synthesized and the final
netlist (``make eco-signoff-own`` on the 125 MHz layout). Each of them fails on its planted fault, in CI or
in ``make signoff``. The constraints cover the ``func`` and ``shift`` modes, and ``make gds`` runs every stage
from an empty folder: synthesis, floorplan, scan swap and stitch, power grid, placement, clock tree, routing,
fill and GDS.

The RTL is frozen at commit 5b8d582, and a later change needs a reason from a report, a review or a failing
test. The README of commit aed6957 states the release as it was made.
