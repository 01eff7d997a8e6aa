r18: LATE shots on the sustained workload
=========================================

The whole sign-off runs r16 and r17 counted 50 of the 4,000 workload shots as LATE (the figure
``bench_late_shots``). This run finds which step gave up on each of them, in the RTL and in the reference
model, on the same workload of 0.23 neighbors a shot. The RTL is that of commit 5b8d582, and the bench,
probe and model are those of commit 73d71fd.

The RTL's figures come from ``make late-causes BUILD=build BENCH_QUICK=1``, which builds the bench with a
probe bound into the block (``tb/probes/late_causes.sv``) and runs ``+test=workload``. The probe only counts,
and the run still ends BENCH PASS with the figures of r17. The model's figures come from ``python3
workload_report.py --lanes 3 --late`` in ``model/``, the same report that ``make model`` writes.

.. code-block:: text

   PROBE window port: 4141 shot and piece writes, 1349 reads, 61 piece fetches, busy 55.3% of cycles
   PROBE read requests held by a write 856 cycles, reads held for a free entry 0 cycles
   PROBE search extra reads 103 (0.026 a shot), tree held by a full transfer queue 877 cycles
   PROBE age at lookup: median 19, 22 or less 3343, 23 to 25 482, over 25 175
   PROBE LATE by step: search 2, window read 47, correction 1, cut store 0
   PROBE LATE at the window read: 29 reached lookup too old for any read, 18 read 23 of 44 misses and were held by writes 33 cycles
   PROBE late shot  862  window read  at tree 20  lookup 27  last read 27  candidates 2   misses 2   reads 0 ...
   PROBE late shot  863  window read  at tree 25  lookup 27  last read 27  candidates 1   misses 1   reads 0 ...
   PROBE late shot  864  window read  at tree 25  lookup 27  last read 27  candidates 1   misses 1   reads 0 ...

Cause
-----

The window reads for cache misses limit the rate, through the lookup stage of the neighbor cache. That stage
holds one shot at a time, reads one miss a cycle in cycles that the window port has no write, and keeps the
shot two cycles after its last read for the data. Shots arrive every 2.47 cycles, so a shot with two or more
misses keeps the next shots waiting in the tree's transfer queue. The tree then holds (877 cycles on the
workload), and the shots behind it reach the cache older. LATE shots come in runs: 37 of the 50 lie within
six shots of another LATE shot, such as shots 862 to 864 above.

Of the 47 shots that passed the read deadline, 29 reached lookup too old to start any read. The first lookup
cycle of a shot may read up to age 25 and later cycles up to 25, 26 or 27 by the shot's candidate count, and
these shots arrived at 27 to 29.
The other 18 started in time and read 23 of their 44 misses, with their requests held 33 cycles by window
writes. The window port itself is busy in 55% of the cycles, and shot writes hold read requests for 856
cycles in all, so the port adds to the delay but is far from full. The search deadline accounts for 2 LATE
shots, and the correction deadline for 1.

The model gives the same picture with 42 LATE shots. Its misses per shot and port use agree with the RTL's,
but its one read deadline of 26 also applies in the first lookup cycle, so none of its shots reach lookup
too old for a read. The RTL's 8 more LATE shots come from that first-cycle limit, which keeps the candidate
count off the first read request, and from shots that reach lookup later (175 over age 25 against 142). 24 of
the model's 42 LATE shots are the same shots as in the RTL. With four lanes the model gives 24 LATE shots.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure on the sustained workload
     - Model, three lanes
     - RTL
   * - LATE shots
     - 42
     - 50
   * - LATE at the search, window read, correction, cut store
     - 3, 38, 1, none
     - 2, 47, 1, 0
   * - Candidate slots a shot
     - 0.48
     - 0.48
   * - Misses a shot, window reads
     - 0.35, 1,374
     - 0.35, 1,349
   * - Extra search reads
     - 104
     - 103
   * - Window port busy, read requests held by writes
     - 58.3%, 625 cycles
     - 55.3%, 856 cycles
   * - Age at lookup, median, and shots over 25
     - 20, 142
     - 19, 175
   * - Window-read LATE shots too old for any read
     - 0
     - 29
   * - Cycles per 1,000 shots, largest latency
     - 2,360, 35
     - 2,467, 36

The RTL is frozen, so nothing was changed. The interface specification expects a few LATE shots in a
thousand on this workload, and the RTL gives 12.5 in a thousand, the model 10.5 (its listed miss
``test_late_rate_three_lanes``). The review table keeps this as a finding. The probe keys shots by sequence
number, so its counts hold only for a run without a core reset and with fewer than 4,096 shots. Other runs
were not counted.

Mutants on the same commit
--------------------------

The bench of commit 73d71fd adds four cases for survivors of the control draw (rows 47 to 50 of the review
table), and ``signoff run signoff/aquifer_dcf.toml --only lock,design,bench,mutants`` ran before and after
them. Both runs end SIGNOFF PARTIAL with every check that they ran passing, and the three survivors of the
whole-block draw and two of the control draw stay (rows 42 to 44, 51 and 52).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 100 s
         note: survivor 94 (control): rtl/tree_sram_level.v:180: '~in_time' stuck at 0, in the logic of u_tree.u_level5.too_late
         note: survivor 108 (control): rtl/tree_flop_level.v:54: u_tree.u_level3.path_write inverted in 'path_write & path_select[node]', ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants caught
     - bench of commit 78095ac
     - bench of commit 73d71fd
   * - Whole block, bar 85%
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Control draw, bar 70%
     - 14 of 20 (70%)
     - 18 of 20 (90%)

Each new case was first seen to fail with its mutant switched on in a scratch build of the sign-off
command's mutant bench, and to pass without it. The gate-level, coverage and whole sign-off checks were not
run with this bench.
