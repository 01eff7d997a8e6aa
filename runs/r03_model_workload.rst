r03: the plan on the reference model
====================================

The reference model (``make model``, commit fa24484) ran the plan's sustained workload of 4,000 shots with
the plan as first written, and then with the changes that the third review adopted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First plan
     - Revised plan
   * - Cycles per 1,000 shots
     - 2,069
     - 2,267
   * - Largest first-record latency
     - 39 (1,595 shots over 36)
     - 35
   * - LATE shots
     - 2,159
     - 9
   * - Live shots, mean and largest
     - 167, 313
     - 71, 118
   * - Extra reads at level 5 a shot
     - 0.06 with the deadlines, 0.57 without
     - 0.00

The first plan met the throughput only because most shots gave up their search. Three causes stood out: the
backlog in front of the tree at the full input rate, subtrees kept live by coarse tags, and the cache filled
by window writes, which held only the shots after the one being looked up. The revised run used
``--set early_records=1 --set front_limit=10 --set hold_for_pieces=1 --set pieces_yield=1 --set
correction_entries=12 --set read_deadline=27 --set tag_shift=10 --set tag_bits=10``; these are now the
plan's rules (see the review table, rows 18 to 32). The workload's neighbors are about 64 shots back, so the
eight-entry cache hits about 6% of lookups on it.
