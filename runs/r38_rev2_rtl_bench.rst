r38: the second stepping's RTL, bench cases and probe
====================================================

The second stepping serves the window port in the order of the plan's section Second stepping: a cut's piece
writes, a miss read of the neighbor cache, a new shot's write, then the read-back of a queued piece. Its RTL is
``eco/rev2_rtl.patch`` and its cases ``eco/rev2_tests.patch``, both of commit aed9489, applied by ``make
rev2-copy`` on the metal-only revision's patched copy. The bench runs came from ``make rev2-bench-runs
BENCH_QUICK=1 THREADS=4``, the probe's counts from ``make rev2-waits BENCH_QUICK=1``, which binds
``tb/probes/rev2_waits.sv`` into the block and runs ``+test=workload``. The model's figures are those of r36.

Design
------

Three changes were needed, as the calibrated model of r36 had shown. Without the third, the hand-over, the
RTL gave 17 LATE shots.

- The order and its bound. The pieces keep the released write register. A shot is written from the window
  manager's shot register or op register, which hold its record anyway, and reaches the tree only from the
  cycle of its write. A two-bit count of every cycle that a waiting shot write loses, to a read or to a piece
  write, puts the write ahead of the reads on the fourth, and no new store is taken until it is written. The
  arbiter's inputs are flops, apart from the cache's ``read_valid``, which is two flops and an AND.
- The shot takes its slot and tag as it enters the shot register. Its write then has a cycle in hand before
  its op is due, so a write that loses one cycle to a read delays nothing. The model's proposal, taking the
  op register at the edge at which it empties, gave 10 LATE shots and 2,368 cycles per 1,000 shots on the RTL
  with the other two changes, against 7 and 2,290 for this one, and put a path from the tree's entry stage
  into the allocator and ``in_ready``.
- The lookup hand-over. The cache compares the next shot's candidates a cycle before it takes that shot, once
  the shot ahead has its last read on its way, and sends that shot's first miss read at the take, two cycles
  after the last read instead of three.

Synthesis of the patched RTL at 8.333 ns with the released script gave 85,704 logic cells and 20,777 flops
against 85,197 and 20,757 for the metal-only copy. Verilator's lint gives the same warnings as on that copy.

Bench
-----

.. code-block:: text

   workload         seed 1     8.21 s  pass
   FIGURE cycles_per_kshot 2290
   FIGURE latency_cycles 36
   FIGURE late_shots 7
   window           seed 1     3.03 s  FAIL
   wait_chain       seed 1     5.40 s  pass
   store_after_loss seed 1     2.07 s  pass
   read_meets_write seed 1     3.22 s  pass
   read_waits_piece seed 1     6.42 s  pass
   bench: 1 runs failed, 159.40 s in all

Every other run of the metal-only revision's bench passes: backpressure, both resets, registers, cuts,
neighbors, tree, both random seeds, first_piece, first_piece_full and revision, which reads 2. The locked
``window`` run fails at one shot and completes every other case:

.. code-block:: text

   ERROR window: shot 711 reported LATE, although this shot's dose check is what the case judges;
     violation seq 711 neighbors 15 dose 0 reasons UNDERSIZE LATE

The shot is the probe of variant 2 of "a neighbor still needed while the next shot waits far right". The
hand-over takes its eight neighbors two cycles earlier, while slots 195 to 197 still drain, so they spread
over slots 195 to 204, and the extra reads of the probe's search pass the search deadline of age 19. The
interface specification allows LATE there. The case rests on the released timing, and passes with the new
order and the released hand-over, which gives 17 LATE shots. The bench is locked, so the run stays in and the
item is open in ``signoff/pending``.

The new cases watch the window port at the SRAM wrappers' pins through a monitor bound into the window
manager beside the slot check, and each fails when its condition never formed. ``wait_chain`` saw waits of
up to 7 cycles, four lost to reads and three to piece writes, and its shot's first record by age 28. Each
planted fault fails the bench (applied to ``build/rev2`` after ``make rev2-copy``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Line that failed the run
   * - ``tests/faults/rev2_no_wait_bound.patch``
     - ``ERROR wait_chain: shot H's allocation write waited 9 cycles, more than 7 (6 lost to reads, 3 to
       piece writes)``
   * - ``tests/faults/rev2_shared_write_register.patch``
     - ``ERROR store_after_loss: the record of shot S (...) was never written to the window``, and the same
       for shot H in ``wait_chain``

``read_meets_write`` and ``read_waits_piece`` pass on the metal-only RTL too, because both orders serve piece
writes before reads. ``wait_chain`` and ``store_after_loss`` fail there, since no shot write ever waits.

Probe
-----

.. code-block:: text

   PROBE window port: 4000 shot writes, 147 piece writes, 1427 reads, 64 piece fetches, busy 60.5% of cycles
   PROBE shot write waits: largest 5 cycles, 835 cycles lost to reads and 21 to piece writes, 10 writes went ahead of reads
   PROBE shot write wait histogram (cycles:writes) 0:3380 1:427 2:162 3:21 4:8 5:2
   PROBE age at lookup: median 17, 22 or less 3890, 23 to 25 99, over 25 11
   PROBE LATE by step: search 1, window read 4, correction 2, cut store 0
   PROBE LATE at the window read: 2 reached lookup too old for any read

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sustained workload
     - RTL, r18 (released order)
     - Model, r36 (chosen design)
     - RTL, this run
   * - LATE shots (search, window read, correction, cut store)
     - 50 (2, 47, 1, 0)
     - 3 (2, 1, 0, none)
     - 7 (1, 4, 2, 0)
   * - Cycles per 1,000 shots
     - 2,467
     - 2,320
     - 2,290
   * - Largest latency
     - 36
     - 36
     - 36
   * - Largest shot-write wait
     - 0
     - 5
     - 5
   * - Median age at lookup
     - 19
     - (not reported)
     - 17

The goal of at most 8 LATE shots is met by one shot. The model's design differs from the RTL's in the
hand-over and the shot register, as above, so its 3 is no prediction of the RTL's 7.

Weaknesses
----------

Other seeds than the sign-off runs' were tried while the RTL was built, on the RTL of this commit. With
``reset_apb`` at seed 3 two shots leave at 37 cycles, one over the interface specification's bound, where the
released RTL passes. A shot that now reads in time is cut at its store deadline, and the shot behind it waits
for that store's answer at the dose checker's input, a wait that has no deadline of its own. The fix would
lie in the dose checker, outside this change, and it is open. ``registers`` at seed 6 fails its own check on the
released RTL as well, and ``reset_apb`` at seed 6 fails its own check (two shots taken while ``presetn`` was
low, fewer than it needs) on this RTL, which was not tried on the released one. Mutants and coverage of the changed window manager were not
run here (see r39).
