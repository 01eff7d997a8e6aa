r44: directed cases for the surviving mutants
=============================================

The sign-off command's mutant check left mutants 6, 25, 94, 100 and 108 of the mended RTL uncaught (review
row 90), and an earlier scratch draw left 27 and 95 (row 76). The bars pass, but every survivor needs a case
or a reason. Two new runs of the directed bench, ``single_piece_cut`` and ``tag_column``, each catch one
mutant and pass on the design. Each mutant was made by hand in a copy of ``rtl/`` under ``build/`` and run
with ``make directed DIRECTED_DESIGN=...`` pointing at the copy.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Outcome
   * - 100
     - ``cut_count == 2'd1`` becomes ``== 2'd0`` in ``deferred_fits`` of the re-fracture unit
     - ``single_piece_cut`` (commit 8af5785): with ``out_ready`` low, a split and three three-piece cuts
       hold both deferred banks, and C, a cut that leaves one piece, reaches the hand-over at request age 33.
       The design sends its top strip at once with no violation record. The mutant waits for the store
       answer and gives the cut up: "C left as (1100, 260000, 100 x 200), expected (1100, 260100, 100 x
       100)" and "C reported ... reasons LATE, expected no violation record".
   * - 95
     - ``write_slot == gate`` inverted in the expiry scanner, so each tag write rewrites every other slot's
       tag
     - ``tag_column`` (commit f65ed9d): P ends in the next tag column, R is written after it ending in the
       column before, and a zero-width shot moves the sweep into P's column without a tag write. S inside P
       must report OVERDOSE, neighbors 1, dose 255. The mutant expires P early: "S has no violation
       record, expected reasons 0x08 neighbors 1 dose 255".
   * - 25
     - entry 5 of the level-7 list takes its two-entry append at a count of 0 instead of 4
     - No case. After a two-entry append at a count of four into the list of a shot that has moved on,
       entry 5 is read only by the sixth extra read at level 7, at age 20 at the earliest, and the tree makes
       no extra read after age 19. A scratch probe of that search (three level-6 parents with all six
       children live) read entries ``12 13 8 9 10 11`` on the design and ``12 13 8 9 10 13`` on the mutant,
       reached age 19 at the fifth extra read in both, and gave the same records.
   * - 27
     - in the second stepping's patch
     - Not run: this tree no longer builds the second stepping.

``make directed THREADS=2`` on commit fc2d422:

.. code-block:: text

   single_piece_cut            0.12 s  pass
   tag_column                  0.08 s  pass
   directed: 0 of 15 runs failed, 3 listed misses, 4.42 s in all

Both runs also pass on the derivative's patched copy (``make metal125-copy``), and both were added to the
directed bench of the three sign-off configurations.

Weaknesses
----------

``single_piece_cut`` tells mutant 100 apart only while C reaches the hand-over at request age 33 exactly.
If the pipeline's timing moves C to 32, the run still passes on the design but no longer catches the mutant;
if K no longer waits for a bank, its LATE expectation fails instead. Its expectations hold with
``out_ready`` low, where the latency bound does not apply. The argument for 25, like that for 94, assumes
that no shot reaches level 6 64 or more cycles after acceptance, when its 6-bit stamp would make it look
young again. No stimulus was found that holds a shot that long, and none was proved impossible.

CI (``.ci/run`` on a clean clone of commit 59a3c89 with an empty home folder, 14 steps passed in 17m45s) ran
the sign-off command's function checks with the new runs in the bench: mutants 28 of 30 and 18 of 20
caught, 100 no longer among the survivors (6, 25, 94 and 108 remain), and coverage 99.7% of lines and 99.1%
of branches. Mutant 95 of the earlier draw is not in this draw, so only the hand-made copy shows it caught.
