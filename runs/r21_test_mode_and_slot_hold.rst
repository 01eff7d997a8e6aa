r21: test-mode resets and the expiry hold at the slots
======================================================

The bench of commit 2ad5e68 adds a check bound into the window manager, which measures each slot from the
cycle in which the sweep passes its piece until an allocation can take it, and fails past the 32 cycles of
the interface specification. The bench of commit e87a461 releases ``rst_n`` in ``reset_core`` and ``presetn``
in ``reset_apb`` with ``test_mode`` high. Both ran on the frozen RTL of commit 5b8d582. No layout was built
and the gate-level, timing and layout checks were not run.

The sign-off command refuses the bind in the bench of the design's JSON:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/expiry_hold_check.sv:150 bind window_manager

The check therefore runs in ``make bench`` and as an extra bench of the sign-off configuration, which the
coverage check runs for ``workload``, ``window`` and ``random`` with seed 2. The mutation check builds a
flattened netlist, where the check finds no window manager and stays out. With the planted fault as a
coverage fault, the coverage check ended in an error instead of a failed item, which the faults check does
not count as a catch, so the fault runs ``make bench-runs`` as its command. ``make test`` on commit
e87a461:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 97 s

   pass bench/runs: 11 runs (at most 12)
   figures: bench_cycles_per_kshot=2467 bench_latency_cycles=36 bench_late_shots=50 rtl_simulation_s=7.086

``signoff run --only faults``:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 40 s
           pass slot_held_one_round_more: the command exited with 2 and printed 'ERROR expiry hold: slot'

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r17
     - r21
   * - Longest slot hold after the sweep passes, each of the eleven runs
     - not measured
     - 26 cycles
   * - Runs that fail with one more scan round of drain, with the slot check and without it
     - not run
     - 11 of 11, 0 of 11
   * - Coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.0%
   * - Mutants caught, whole block and control
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20

The first piece of a cut keeps the right-edge tag of its whole shot. A scratch case in which that piece ends
one column before its shot and later shots advance slowly failed the slot check, and no run of the bench
reaches it (design review, row 53). Shots offered with ``test_mode`` high came out with other shots' records,
and a ``test_mode`` raised over stored pieces made later shots miss their neighbors until a new field, which
the interface specification now states.
