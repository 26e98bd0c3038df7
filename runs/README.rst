Runs
====

Each run is named by what it ran and the commit it ran on. A record stands
beside this table for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Record
   * - ``protocol-model``
     - ``make model`` at ``bad9549``
     - both cache models pass, 435,000 states in 178 s for the pipeline
     - ``protocol-model.rst``
   * - ``bench-032a464``
     - ``signoff run signoff/mazurka.toml --only lock,design,bench`` at
       ``032a464`` (``RETURN_BATCHES`` = 2)
     - bench 14 of 16 items, 0.900 distances a cycle; the two failures were
       ready signals high in the third cycle of a core reset, against a
       specification that said the second
     - ``bench.rst``
   * - ``bench-6cd2f0a``
     - the same at ``6cd2f0a`` (``RETURN_BATCHES`` = 1)
     - bench 16 of 16 items, 0.811 distances a cycle, merge 35 cycles
     - ``bench.rst``
   * - ``place-6cd2f0a``
     - ``make place top-place check equiv`` at ``6cd2f0a``
     - slice +76.9 ps, top -16.3 ps placed; equivalence proved; checks pass
     - ``placement.rst``
   * - ``ci-25ed18b``
     - ``.ci/run`` with an empty ``HOME``, at ``25ed18b``
     - every step passed in 21 min 4 s: bench and mutants at both levels
       (27 of 30 each), slice placed and proved equal, early sign-off of
       both levels, floorplan and scan check
     - 
