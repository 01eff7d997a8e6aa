r07: bench after the latency and throughput fixes
=================================================

``signoff run signoff/aquifer_dcf.toml --only lock,design,bench`` on commit 77f2c7a, three lanes:

.. code-block:: text

   OPEN  bench        8 of 15 items passed, 101 s
   figures: bench_cycles_per_kshot=2494 bench_latency_cycles=36 bench_late_shots=63

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Before (c657592)
     - After (77f2c7a)
     - Reference model, three lanes
   * - Cycles per 1,000 shots
     - 2,585
     - 2,494
     - 2,360
   * - Largest first-record latency
     - 37
     - 36
     - 35
   * - LATE shots of 4,000
     - 46
     - 63
     - 42
   * - Runs passing
     - 0 of 11
     - 4 of 11
     -

Causes and fixes
----------------

First records left at 37 and 38 cycles for three reasons. A correction issued at age 30 left at 37, so the
last correction is now issued at 29. The last miss read started at 26 with three lanes, and a third lane beat
after it also gave 37, so the last read is now 28 less the lane beats that the shot's candidates can fill.
A cut shot's first record waited two or three cycles for the window manager's answer, so a cut's records now
leave at hand-over whenever the window has room for its pieces. Throughput came from the admission count,
which now lets the next shot in as soon as the cache knows that a shot will leave lookup.

Runs ``workload``, ``backpressure``, ``tree`` and ``random`` with seed 2 pass. The other seven fail and stand
in ``tb/pending``:

- ``cuts``: every fifth shot of the three-rectangle run is LATE because the cut table has four entries, and
  consecutive four-way splits leave at up to 40 cycles behind the re-fracture unit's deferred register.
- ``neighbors`` and ``window``: the search at an SRAM level costs one cycle more than its reads, so shots
  with many candidates pass the search deadline where the model does not.
- ``reset_core``, ``reset_apb``, ``registers`` and ``random`` with seed 1: a cut directly behind a cut waits
  two cycles for the first store, and consecutive splits wait for the deferred register.

LATE rose from 46 to 63 shots because the deadlines are one cycle earlier. The unit benches of the neighbor
cache, the dose checker and the re-fracture unit were not brought to the new deadlines and the new
``store_room`` port, and are listed misses of ``make units``. Mutants are not counted while runs fail.
