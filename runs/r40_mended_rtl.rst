r40: the mended RTL, its directed bench and review
===================================================

Simulation at the ports of the RTL of commit d21a9d9, and of the derivative's patched copy of it, gave wrong
dose checks behind running cut stores, dense shots that were slow and mostly not dose-checked, first records
up to 39 cycles after acceptance, and three small faults. The RTL was mended in ``rtl/`` itself, on commits
6f02134 to 715fdb2, merged at fd1ccea, and all three revisions are laid out anew from it (r41). A directed
bench, ``tb/directed_tb.sv``, holds a run for each fault. Each of its 13 runs fails on the RTL of d21a9d9 (``make directed`` with
``DIRECTED_DESIGN`` set to an extract of that commit's ``rtl/`` and no listed misses), and all pass on fd1ccea
apart from three listed misses. Figures come from ``make directed DIRECTED_QUICK=1`` and
``make bench-runs BENCH_QUICK=1`` in the simulator.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Cause
     - Mend
   * - ``store_cut_entry``
     - A hand-over that gave up its cut behind a running store loaded the overlap that the store's answer
       writes into the cut table, so the earlier cut's entry held the later shot's overlap.
     - The overlap is loaded only at a hand-over that can start a store.
   * - ``suspect_pair``
     - A pair with the shot just ahead was held aside while an earlier store ran, and that store's answer was
       taken as the shot ahead's own, so the pair was dropped.
     - A pair is held aside only for a shot handed over while no store runs.
   * - ``store_wait``
     - A shot whose box meets a cut shot's waited for the unanswered store with no deadline.
     - It goes on as LATE at age 29.
   * - ``lane_wait``
     - Shots with three lane beats left the lookup faster than the lanes took them, with no deadline after
       the lookup.
     - Deadlines at the hand-over to the lanes and for a first beat waiting for the decision register, and
       an admission limit of nine behind a three-beat shot.
   * - ``bank_wait``
     - Shots with deferred pieces waited at hand-over for a bank with no bound.
     - An admission limit of six further split pieces in flight, store requests only while a bank is free,
       and a deadline for cuts of shots that were not stored.
   * - ``dense_cached``
     - Level 8 read a second word in a cycle of its own even when its write slot was idle, which held every
       level of the tree.
     - Level 8 reads it in the write slot when no write is pending there, and the output stage leaves with
       its last compare.
   * - ``zero_width``
     - A zero width at x = 0 wrapped the far edge to 0xFFFFF, so its slot never expired.
     - Far edges are kept at 0, and a shot of zero width or height takes no slot.
   * - ``status_ready``
     - READY was formed from a register that cleared one ``pclk`` edge after a read's data was captured.
     - READY is held low while the write's flag is up.
   * - ``short_core_reset``
     - A core reset too short for ``pclk`` to see left a superseded request up, which the core took first.
     - The core takes a set only from a request that it has seen low since its reset, and reports one found
       up back to the APB side.
   * - ``piece_slot_reuse``
     - A cut piece's insertion passed level 8 after its slot had been given to a later shot, so an earlier
       shot named that slot and read the later shot's record.
     - An insertion whose slot is written again after its read-back is dropped, and an inserted bit is set
       only while the slot is valid.

The first piece's tag fix of the functional ECO, ``eco/fix125_rtl.patch``, is now part of ``rtl/``: with
shots of zero area taking no slot, ``random`` seed 2 of the locked bench cut a shot whose first piece ends a
column left of the shot, and the slot check failed there on the unfixed RTL (slot 58 held past 32 cycles).

Directed runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - d21a9d9
     - fd1ccea
   * - ``store_cut_entry``
     - S7 OVERDOSE with neighbors 2; S as one record 28 x 172
     - S7 neighbors 1; S as 176 x 86 and 6 x 86
   * - ``suspect_pair``
     - P cut against the first neighbor alone, no violation record
     - P as 142 x 26 and 122 x 172, OVERDOSE, neighbors 2; P inside the LATE shot B whole, neighbors 2
   * - ``dense_cached`` (5 pieces)
     - 147 of 300 LATE, 2.587 cycles a shot in steady state
     - none LATE, 2.000 cycles a shot in steady state
   * - ``store_wait``
     - two first records at 37
     - worst 36
   * - ``lane_wait``
     - worst 39
     - worst 36
   * - ``bank_wait``
     - worst 38
     - worst 34
   * - ``zero_width``
     - 12 shots WINDOW_FULL
     - none
   * - ``status_ready``
     - READY 1 in the read right after the write
     - READY 0
   * - ``short_core_reset``
     - every pair's second shot uncut, under the superseded set
     - every second shot cut
   * - ``piece_slot_reuse``
     - M cut against N, a later shot, and N cut against M's pieces
     - M whole, N cut
   * - ``dense_alone`` (listed miss)
     - 184 of 200 LATE, 3.187 cycles a shot
     - the same
   * - ``dense_cached_eight`` (listed miss)
     - 135 of 300 LATE, 2.629 cycles a shot
     - 5 of 300 LATE, all at the start of the run; 2.976 cycles a shot
   * - ``suspect_pair_late_ahead`` (listed miss)
     - P cut against A alone
     - P LATE: B is now checked and cut, and its three-piece answer comes after P's correction deadline

The first case of ``suspect_pair`` passes on the mended timing even without the mend of held pairs; its
second case, which the directed bench found with B LATE on fd1ccea, fails without it. ``dense_alone`` is the
tree's limit described in the plan, Search: shots that share one or two home slots in arrival order, under
the macro levels' 1,024-unit y bounds, make every node near them live. No mend within the block's memories
was found.

Locked bench
------------

.. code-block:: text

   workload         seed 1    11.39 s  pass
   FIGURE cycles_per_kshot 2477
   FIGURE latency_cycles 36
   FIGURE late_shots 54
   ...
   bench: 0 runs failed, 190.53 s in all

Against d21a9d9 (2,467 cycles per 1,000 shots, 50 LATE) the workload takes 10 cycles more and has four more
LATE shots, which are shots whose missed neighbors could not all be read from the window in time. The unit
benches pass, 0 of 8 failed.

Review
------

The changed plan was reviewed by a reviewer who had no part in it. Its findings are rows 77 to 85 of the
review table, and rows 86 to 89 come from these runs. Two findings led to mends in this run: the write-slot
read without a deadline (row 77, covered by the lane deadline) and inserted bits set on slots that are no
longer the piece's own (row 78). Three were shown not to apply to the RTL (rows 79 to 81).

Not run here
------------

The reference model does not have the level-8 write-slot read, the new deadlines or the split-piece limit,
so its figures are those of the earlier timeline. No synthesis or layout was made in this run; r41 has them.
