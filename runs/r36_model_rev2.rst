r36: the reference model on the RTL's timeline, and the second stepping's port order
=====================================================================================

The second stepping serves a cache miss read ahead of a new shot's allocation write. The reference model
could not judge that change, because it kept the first plan's timeline. It gave 42 LATE shots on the
sustained workload where the RTL gave 50 (r18), and none of its shots reached the lookup too old for a read,
against 29 in the RTL. This run puts the model on the RTL's timeline, holds it against r18, and then runs the
new order with and without the wait bound on the sustained workload and on three denser ones of the same
generator. Every figure is the model's, with three lanes, on commit 1fe3048 with this record's changes to
``model/``, except those marked as r18's, which come from that record (``make late-causes``). No RTL or bench
ran.

Method
------

Each setting was read from the RTL rather than fitted (``rtl_timeline`` in the model, and the model's README,
section The RTL's timeline). The tree's SRAM levels move together at the end of a beat, the flop levels pass
as the op leaves the entry stage, and the output stage is complete two cycles after its last level-8 read and
feeds a transfer queue of two (``interval_tree``), so a shot reaches the lookup at age 15 instead of 19. The
cache takes the next shot only at an edge where the shot in lookup was known a cycle ahead to leave, and a
read's record arrives two cycles after the read (``neighbor_cache``, ``window_manager``), so the next shot
reads three cycles after the last read instead of two. The first lookup cycle may read up to age 25, later
cycles up to 27, 26 or 25 by the candidate count (``may_read_next``). Piece writes go ahead of a shot write
because a store step holds the shot register, and piece read-backs take the port last. ``in_ready`` is a
register, the shot register and the op register each take a shot only when the next one was empty in the last
cycle, expiry scans 64 slots a cycle with a two-round drain, and corrections may start up to age 29. The
commands were:

.. code-block:: text

   cd model
   python3 workload_report.py --lanes 3 --late          # first plan's timeline
   python3 workload_report.py --lanes 3 --rtl --late    # RTL's timeline, released order
   python3 second_stepping_report.py --jobs 4           # every table below; make model writes it too

Calibration
-----------

.. code-block:: text

   LANES 3 settings: correction_deadline 29, first_read_limit 25, handover 3, port_order released, read_limits candidates, timeline rtl
     LATE by step             search 3, window read 45, correction 1, cut store not modeled
     window port              4141 shot and piece writes, 1351 reads, 61 piece fetches, busy 56.1% of cycles, reads held by a write 837 cycles
     age at lookup            median 19, 22 or less 3348, 23 to 25 500, over 25 152
     LATE at the window read  28 reached lookup too old for any read, 17 read 24 of 42 misses and were held by writes 33 cycles
     tree                     held by a full transfer queue 871 cycles, a shot at its output waited for the lookup 3874 cycles

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Released order, sustained workload
     - Model, first plan's timeline
     - Model, RTL's timeline
     - RTL, r18
   * - LATE shots (search, window read, correction)
     - 42 (3, 38, 1)
     - 49 (3, 45, 1)
     - 50 (2, 47, 1)
   * - Window-read LATE too old for any read
     - 0
     - 28
     - 29
   * - Window reads
     - 1,374
     - 1,351
     - 1,349
   * - Read requests held by writes, cycles
     - 625
     - 837
     - 856
   * - Tree held by a full transfer queue, cycles
     - not modeled
     - 871
     - 877
   * - Age at lookup, median; 22 or less, 23 to 25, over 25
     - 20; 3,342, 516, 142
     - 19; 3,348, 500, 152
     - 19; 3,343, 482, 175
   * - Cycles per 1,000 shots
     - 2,360
     - 2,470
     - 2,467
   * - Largest latency
     - 35
     - 36
     - 36

Shot by shot, 36 of the model's 49 LATE shots are among the 50 of the probe's list from r18's command, where
the first plan's timeline had 24 of 42. The remaining gap lies in parts that the model leaves out, mainly the
RTL's second cycle of read data and a lost tree cycle after extra reads, and in single cycles. While the
model was being calibrated, adding one such detail (the sweep register's cycle of delay) moved each LATE
count by one or two. The model therefore stands for the RTL to within a few shots. It has no LATE at the
cut store, where r18 counted none.

The new order
-------------

On the RTL's timeline the new order alone leaves 16 LATE shots and takes 2,539 cycles per 1,000 shots, so it
misses both the goal of 8 and the 2,500 that the writer allows. The wait bound of four cycles never changes a
grant on this workload. Reads are seldom held now (26 cycles), but a shot write that waits keeps its shot in
the op register, and in the RTL the shot behind it takes that register only a cycle after it empties, while
``in_ready`` follows two cycles behind. Each wait thus costs input cycles, and ``in_ready`` was low for a
held input register on 682 edges against 14 with the released order. The shots behind a wait also reach the tree
late, so more of them pass age 19 before an extra level-8 read, and 6 give up at the search.

The lookup's hand-over is therefore part of the change. With the next shot's first read two cycles after the
last read the model gives 8 LATE shots, at the goal with no margin. For that the RTL must take the next
shot while the last read is on its way. The move is then known a cycle ahead in the cycle of that read, and
the shot moves to the lane stage with one read outstanding. The lane stage tests the arriving record, counts
a ninth neighbor, and starts the beats a cycle later, in the cycle that they start now, so that the shot's
own latency stays.
The read's cache entry stays held until the record fills it, and the next shot, compared a cycle before the
record arrives, reads that slot again (the model does the same). Letting the first lookup cycle read up to the
limit of the candidate count adds nothing. The rate stays at 2,505 cycles until the shot register also takes
the op register at the edge where the op register empties; the model then gives 4 LATE shots and 2,322
cycles. Where the RTL patch holds a waiting shot in another register than the op register, the same applies
to the hand-over into the write stage.

.. list-table::
   :header-rows: 1
   :widths: 44 18 14 10 14

   * - RTL's timeline, sustained workload
     - LATE (search, read, correction)
     - Cycles per 1,000 shots
     - Largest latency
     - Largest shot-write wait
   * - Released order
     - 49 (3, 45, 1)
     - 2,470
     - 36
     - 3
   * - New order, no bound
     - 16 (6, 9, 1)
     - 2,539
     - 36
     - 6
   * - New order, bound 4
     - 16 (6, 9, 1)
     - 2,539
     - 36
     - 6
   * - New order, hand-over 2, with or without the bound
     - 8 (6, 1, 1)
     - 2,505
     - 36
     - 6
   * - Same, first lookup cycle by candidate count
     - 8 (6, 1, 1)
     - 2,505
     - 36
     - 6
   * - New order, bound 4, hand-over 2, op register taken at once
     - 4 (2, 1, 1)
     - 2,322
     - 36
     - 6
   * - Same, bound counting every lost cycle and holding stores
     - 3 (2, 1, 0)
     - 2,320
     - 36
     - 4
   * - Released order, hand-over 2
     - 32 (3, 28, 1)
     - 2,413
     - 36
     - 3

.. list-table::
   :header-rows: 1
   :widths: 44 7 7 7 7 7 7 7 7

   * - Shot-write waits, sustained workload (shots)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 or more
   * - New order, with or without the bound
     - 3,194
     - 540
     - 215
     - 38
     - 10
     - 2
     - 1
     - 0
   * - New order, hand-over 2, with or without the bound
     - 3,306
     - 464
     - 190
     - 31
     - 7
     - 1
     - 1
     - 0
   * - Same, op register taken at once
     - 3,397
     - 410
     - 157
     - 28
     - 5
     - 2
     - 1
     - 0
   * - Same, bound counting every lost cycle and holding stores
     - 3,394
     - 413
     - 156
     - 28
     - 9
     - 0
     - 0
     - 0

On the denser workloads most LATE shots give up at the search, in every order. The new order lowers the LATE
count on all three and raises the cycles per 1,000 shots on two of them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL's timeline, LATE (cycles per 1,000, largest latency, largest wait)
     - x steps of 2 bits, 5 y-band bits
     - x steps of 3 bits, 6 y-band bits
     - x steps of 5 bits, 4 y-band bits
   * - Released order
     - 2,730 (3,093, 36, 1)
     - 3,641 (3,170, 36, 2)
     - 1,512 (3,042, 36, 4)
   * - New order, no bound
     - 2,177 (3,015, 36, 5)
     - 3,590 (3,185, 36, 5)
     - 1,330 (3,117, 37, 9)
   * - New order, bound 4
     - 2,178 (3,015, 36, 4)
     - 3,581 (3,182, 36, 4)
     - 1,355 (3,128, 37, 8)
   * - New order, bound 4, hand-over 2
     - 2,016 (2,997, 36, 4)
     - 3,543 (3,186, 36, 6)
     - 1,197 (3,074, 36, 9)
   * - Same, op register taken at once
     - 2,045 (2,902, 36, 5)
     - 3,562 (3,082, 36, 6)
     - 1,103 (3,005, 36, 8)
   * - Same, bound counting every lost cycle and holding stores
     - 2,076 (2,896, 36, 4)
     - 3,556 (3,074, 36, 4)
     - 1,124 (2,989, 36, 5)

The wait bound
--------------

As worded, the bound counts the cycles that a shot write loses to reads, and relies on at most three piece
writes coming ahead of it. Two cut stores in a row put six piece writes ahead of it, since a store is taken
as soon as the one before it ends. With the bound and the two-cycle hand-over a shot write then waits 9
cycles on the workload with 5 x-step and 4 y-band bits, and 13 on ten three-rectangle cuts in a row, where
the last shot's first record leaves at 38, past the bound of 36. Both are listed misses of the model's tests
(``test_wait_bound_denser`` and ``test_wait_bound_cut_run``). The seven cycles hold when the bound counts
every cycle that the shot write loses and the window manager takes no new store request while a shot write
is past its bound. The largest wait is then at most 5 on every workload and 4 on the cut run, and no first
record leaves after 36. A held store request waits at the re-fracture unit, so its cut's deadline (32, or 31
with three pieces) then needs checking on the RTL, which the model cannot do, since it has no LATE at the
cut store.

On the first plan's timeline the new order gives 2 LATE shots, both at the search, and 2,293 cycles per
1,000 shots, and the bound counting reads changes nothing. Counting every lost cycle gives 5 LATE shots and
a largest wait of 6. Those figures predict nothing about the RTL, as the calibration shows.

Tests
-----

``make model-test`` ran 62 cases: 56 passed and the 6 listed misses failed as expected, the four earlier
ones and the two above. The new cases hold the released order on the RTL's timeline to r18's figures (4 LATE
shots, 10% of the held cycles, 25 cycles per 1,000, the same largest latency and median age), the new
order's figures above, and the seven-cycle wait with the 36-cycle latency. Each was seen to fail on a bad
input given to its check: the r18 check with the first plan's timeline (42 LATE, 8 from r18's 50), the new
order's check with the released order's figures, the wait check with the cut run (13 cycles), and the
check of the bound that counts every lost cycle with the bound as worded on the denser workload (9 cycles).

Not run or not checked: the RTL and the bench, four lanes, the cut store's deadline, and the timing of the
three RTL changes (the move known a cycle ahead in the cycle of the last read, the arriving record's test in
the lane stage, and the op register taken at the edge it empties, which adds a term to the allocator's
enable). The goal is judged on the RTL bench with r18's probe.
