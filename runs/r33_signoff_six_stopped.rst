r33: make signoff of six revisions, stopped on the derivative's timing model
===========================================================================

``make signoff`` ran on a fresh clone of commit 2857157 with an empty build folder and an empty home folder,
the first run of the target with the derivative ``aquifer_dcf_compact125`` among its chains. It rebuilt every
stage of all six layouts in 821 s. The view chain's check of the derivative's hand-off views failed at
25 minutes into that chain, so the run was stopped at 88 minutes (about 5,300 s), while the metal-only
revision's sign-off was in its DRC and LVS phase, and the derivative was mended (run r34) before the run
was started again as r35. Memory in use peaked at 31.8 GB of the machine's 47 GB up to the stop, sampled
every 30 s.

What had ended by the stop:

.. code-block:: text

   signoff: views started at 821 s
   signoff: release started at 821 s
   signoff: compact125 started at 821 s
   SIGNOFF PASS aquifer_dcf_compact125: 32 passed; not applicable: rebuilt, levels
   signoff: ==== compact125 ended after 1701 s with exit 0
   signoff: ==== compact125-steps ended after 368 s with exit 0
   SIGNOFF PASS aquifer_dcf_spare125: 32 passed; not applicable: rebuilt, levels
   signoff: ==== spare125 ended after 1704 s with exit 0
   signoff: ==== spare125-steps ended after 288 s with exit 0
   === fix125-shows-fault: passed in 1700 s
   === supply-feed: passed in 17 s
   === supply-feed-faults: passed in 30 s
   === supply-feed-compact125: passed in 4 s
   === supply-feed-compact125-faults: passed in 23 s
   === handoff-all: FAILED in 1505 s
   === handoff-check-faults-all: passed in 42 s
   === trial-all: passed in 2469 s

The derivative's sign-off repeated every figure that r32 recorded (``record``, 18 of 18 items), and its eight
own steps passed: the floorplan and scan rules on the placed and the routed layout with their planted faults,
the clock tree at every corner, the scan shift through all 8 chains, the four-state run and the REVISION
trace with its planted faults. In the functional mode its worst setup slack is +0.0918 ns at slow and
+2.411 ns at fast, its worst hold slack +0.2786 ns at slow and +0.0829 ns at fast; in the shift mode setup at
slow is +6.738 ns and hold at fast +0.0829 ns (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of its run
folder). The derivative's routing trial had routed (overflow 0, no router violation, all 301 block pins
reached, no clearance fault) when the run was stopped in its two antenna decks.

The failed view
---------------

The view check passed on the five released revisions and failed on the derivative, at the slow corner only,
where the timing model's setup check at ``in_data[25]`` lies 0.0511 ns from the routed netlist's, against the
check's tolerance of 0.05 ns:

.. code-block:: text

   handoff_model: slow_1p08V_125C: largest setup_slack gap -0.048 ns at in_data[19]
   handoff_model: slow_1p08V_125C: largest hold_slack gap +0.050 ns at in_data[25]
   handoff_model: FAIL slow_1p08V_125C: in_data[25]: setup_slack 1.8348 in the model, 1.8859 in the netlist
   handoff_model: FAIL slow_1p08V_125C: 1 ports outside 0.05 ns of the netlist
   handoff_check: FAIL aquifer_dcf_compact125

The released revisions' largest gaps at slow are 0.029 ns (setup, ``scan_in[5]``) and 0.038 ns (hold,
``apb_paddr``). In the derivative the port ``in_data[25]`` drives one buffer 1.2 mm into the core, on a wire
of 0.273 pF; its register lies 2.2 mm from the pin. The netlist times the driving cell into that wire's
resistance and capacitance, while the model can only give the pin the wire's whole capacitance, so its input
arcs read 0.05 ns late for setup and 0.05 ns early for hold. The hold error is the harmful one: a top that
trusts the model would see 50 ps of hold that the block does not have. A count of the routed layout found
92 of the derivative's 144 input ports with a load more than 400 um, the flow's longest wire, from the pin
(49 in the metal-only revision). The check was kept as it is; the derivative was given a buffer beside each
such port (run r34).

Released layouts against release 1.2
------------------------------------

The five released layouts that this run built were compared with those of a build of commit dc3f532 in a
separate clone with an empty build folder, from the die area on (``make released-compare``). They are equal
line for line, and the comparison fails on a planted moved cell:

.. code-block:: text

   released: aquifer_dcf: build/flow/final.def equals .../aquifer_dcf.def, 2518081 lines from the die area on
   released: aquifer_dcf_eco125: build/eco/final.def equals .../aquifer_dcf_eco125.def, 2523697 lines from the die area on
   released: aquifer_dcf_fix125: build/fix125/layout/final.def equals .../aquifer_dcf_fix125.def, 2525212 lines from the die area on
   released: aquifer_dcf_spare125: build/spare125/layout/final.def equals .../aquifer_dcf_spare125.def, 2539592 lines from the die area on
   released: aquifer_dcf_metal125: build/metal125/layout/final.def equals .../aquifer_dcf_metal125.def, 2540203 lines from the die area on
   released: PASS all five layouts equal the earlier build's
   released: moved cell caught, released: FAIL aquifer_dcf: build/flow/final.def differs from build/released/fault/aquifer_dcf.def at line 477

The change of r34 touches only the derivative's ECO stage, so the released layouts of r35 are those of this
run.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 2857157 with an empty home folder passed its 14 steps in 13 minutes 27 s,
at a lower priority beside this run.

Not run
-------

The sign-off runs of the metal-only, fixed, 120 MHz and 125 MHz revisions, their own steps, and the
derivative's antenna decks and planted trial faults did not end before the stop. Run r35 runs them all.
