r04: first bench on the integrated RTL
======================================

``signoff run signoff/aquifer_dcf.toml --only bench`` on the first integration (commit 078659c):

.. code-block:: text

   FAIL  bench        0 of 11 items passed, 50 s
     fail run/test=workload: ERROR workload: shot 51 left 37 cycles after acceptance, bound 36
     fail run/test=cuts: ERROR cuts: shot 15 mismatch
     fail run/test=neighbors: ERROR neighbors: shot 128 mismatch
     fail run/test=tree: ERROR tree: shot 7 mismatch
     fail run/test=random,seed=1: ERROR random: shot 38 left 41 cycles after acceptance, bound 36

Seven runs failed first on the 36-cycle bound, as the model of r03 foretold for the first plan: shots wait
in front of the tree. The admission limit of the revised plan is the fix. The mismatches in ``cuts``,
``neighbors`` and ``tree`` are traced in the closure work that follows.
