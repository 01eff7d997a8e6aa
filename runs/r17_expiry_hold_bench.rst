r17: whole sign-off with the expiry hold judged in cycles
==========================================================

The top bench's scoreboard allowed WINDOW_FULL while a freed piece could still be held for 48 accepted shots,
against the 32 cycles of the interface specification. From commit 709da50 it counts a freed piece as held
for 32 cycles after the sweep passes its column, as the ports show it, and a cut's pieces may lose only the
slots of shots accepted before its first record. Commit c93f9bb adds a last case to ``window``, in which 60
shots follow 512 stored shots back to back. In the quick build all eleven runs pass, and 19 of the 60 shots
find the window full. With the allowed hold set to 0 cycles in a scratch copy of the bench, the case failed
on eight of those shots, accepted 1 to 15 cycles after the freeing moment, so the check can fail and the
block frees its slots about 17 cycles inside the limit.

The whole sign-off then ran on the merged commit 5c70aac, on the layout of r16, which the unchanged RTL and
flow left as it was (``make gds`` reran no stage):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 101 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  gatesim      22 of 22 items passed, 252 s
   PASS  drc          3 of 3 items passed, 773 s
   SIGNOFF PASS aquifer_dcf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r16
     - r17
   * - Cycles per 1,000 shots, latency, LATE shots on the workload
     - 2,467, 36, 50
     - 2,467, 36, 50
   * - Coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.0%
   * - Mutants caught, whole block and control
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20
   * - Setup and hold slack, worst
     - +0.193 ns, +0.076 ns
     - +0.193 ns, +0.076 ns

The recorded figures in ``runs/signoff.csv`` did not change. The bench counts the hold up to a shot's
acceptance and ends a shot's flight at its first record, since the ports show neither the cycle in which a
shot takes its slot nor the cycle in which it leaves the re-fracture unit. A block that held a piece longer
than 32 cycles by less than a shot's latency could therefore still pass.
