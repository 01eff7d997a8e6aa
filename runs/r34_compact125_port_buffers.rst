r34: buffers at the derivative's far input ports
================================================

Run r33 found the derivative's timing model 0.051 ns from its routed netlist at the input ``in_data[25]``,
over the views' tolerance of 0.05 ns, because the pin drove a 1.2 mm wire before its first gate. Commit 7075999
adds a step to the derivative's last ECO stage (``eco/compact125_ports.tcl``, sourced by
``eco/compact125_round.tcl`` ahead of its repair; the plan, section Input port buffers). This run rebuilt the
ECO stage with it, on 4 threads, from the routed layout of r33, which r32 and every later build give
unchanged, in a build folder that held a copy of r33's build. It then built and checked the derivative's
views, ran its own checks, and timed it with sign-off's ``slack`` and ``power`` checks alone.

ECO stage
---------

.. code-block:: text

   eco: held 27345 cells and 5792 clock nets
   ports: 92 input ports reach a load more than 400 um away, the farthest 1308.0 um
   ports: 92 buffers legalized, the farthest 47.1 um from its place
   ports: 184 nets routed again
   ports: 0 nets break an antenna rule
   ports: 92 buffers of sg13g2_buf_4 added, no input port reaches a load more than 400 um away
   timing: slow setup worst 0.054
   timing: slow hold worst 0.283
   timing: fast setup worst 2.403
   timing: fast hold worst 0.107
   touched: added 92, removed 0, resized 0, moved 0
   compact125: ECO stage took 39.45 s, 2603824 KB

The router's first pass over the 184 changed nets left 7 violations and its second none. The flow's timing
is that of the stage before the step: the worst setup path, from ``in_valid`` into the shot counter, starts at
a port that already had its buffer beside the pin. The repair found nothing left below its margin to mend.
The 92 buffers lie within 136 um of a spare group, measured in a straight line from each buffer to the
centre of each group's cells by a script that was not kept; the spare stage's own figure of 144.5 um for the
farthest logic cell stands.

Views
-----

``make handoff handoff-check HANDOFF_REVISION=aquifer_dcf_compact125`` passed. The largest gaps between
model and routed netlist, against r33:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup gap, r33
     - Setup gap, r34
     - Hold gap, r33
     - Hold gap, r34
   * - slow
     - -0.051 ns at ``in_data[25]`` (failed)
     - -0.005 ns at ``apb_paddr[2]``
     - +0.050 ns at ``in_data[25]``
     - -0.034 ns at ``apb_paddr[4]``
   * - typical
     - -0.046 ns at ``in_data[25]``
     - -0.003 ns at ``apb_paddr[2]``
     - +0.047 ns at ``in_data[25]``
     - -0.021 ns at ``apb_paddr[4]``
   * - fast
     - -0.041 ns at ``in_data[25]``
     - -0.003 ns at ``apb_paddr[2]``
     - +0.037 ns at ``in_data[25]``
     - -0.015 ns at ``apb_paddr[4]``

A negative hold gap is the model reading less hold slack than the netlist, on the safe side. The clock to
output range and the two listed misses, the reset inputs, are those of r33.

Own checks and timing
---------------------

``make compact125-own`` passed all eight steps: floorplan and scan rules on the placed and routed layouts
(utilization 62.9% placed, the outline as before) and on their planted faults, the clock tree at every
corner, the scan shift through all 8 chains, the four-state run, and the REVISION trace with its planted
faults.

``signoff run signoff/aquifer_dcf_compact125.toml --only slack,power`` (verdict PARTIAL, as ``--only``
gives):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 560 s
   PASS  power        4 of 4 items passed, 563 s
   figures: power_mw=95.197 period_ns=8 setup_slack_ns=0.091803 hold_slack_ns=0.082877

Against r32 the setup slack is 0.01 ps lower, the hold slack is the same and the power on the workload is
0.16 mW (0.17%) higher, within the 2% of the record check, so the figures that r32 recorded stand. The whole
sign-off of the derivative with these buffers is in r35.
