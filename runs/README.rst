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
   * - ``coverage-8addd99``
     - ``signoff run signoff/LEVEL.toml --only coverage`` at both levels, on
       the tree of ``8addd99``
     - lines and branches: slice 100% and 99.1%, top 99.8% and 98.9%, no
       exclusion
     - ``first-pass.rst``
   * - ``ci-7bfd9be``
     - ``.ci/run`` with an empty ``HOME``, at ``7bfd9be``
     - every step passed in 23 min 41 s, on a machine busy with two other
       runs
     - 
   * - ``signoff-slice-7bfd9be``
     - ``signoff run signoff/search_slice.toml --record`` at ``7bfd9be``
     - SIGNOFF PASS, 27 checks passed
     - ``first-pass.rst``
   * - ``verify-cf15c05``
     - ``make verify`` on the final netlists of ``cf15c05``
     - every check passed: hit 8 cycles, merge 36, reset, BIST of all 22
       SRAMs with and without faults, all 24 chains shift
     - ``first-pass.rst``
   * - ``signoff-mazurka-prefreeze``
     - ``signoff run signoff/mazurka.toml`` on the routed top built from the
       RTL just before the freeze
     - SIGNOFF FAIL: setup +172 / +304 / +352 ps and hold +27.0 / +18.2 /
       +4.9 ps at SS / TT / FF passed; gatesim, structure, crossings, ir,
       drc, levels and record failed
     - ``first-pass.rst``
   * - ``signoff-mazurka-cf15c05``
     - ``signoff run signoff/mazurka.toml --record`` at ``cf15c05``, still
       running when the commit with its figures was made
     - structure, crossings, slack, equiv, rtl, lvs, routing, power and
       mutants passed; gatesim (12 of 24) and ir (2.59% and 2.78% against
       1.8%) failed; drc, the remaining checks and the verdict were not known
     - ``first-pass.rst``
   * - ``gatesim-546dadf``
     - ``signoff run signoff/mazurka.toml --only gatesim`` on the tree of
       ``546dadf``, with the final netlist of ``cf15c05``
     - all 24 gate-level runs passed, from random starts and all ones
     - ``top-signoff.rst``
   * - ``ci-82d6fb3``
     - ``.ci/run`` with an empty ``HOME``, at ``82d6fb3``
     - every step passed in 10 min 26 s, coverage included, with the levels
       side by side
     - 
   * - ``ir-f695313``
     - ``signoff run signoff/mazurka.toml --only ir`` on the top built at
       ``f695313``
     - static drop 1.31% on VDD and 0.97% on VSS, against 1.8%
     - ``top-signoff.rst``
   * - ``signoff-slice-f695313``
     - ``signoff run signoff/search_slice.toml --record`` at ``f695313``
     - SIGNOFF PASS, 27 checks passed
     - ``top-signoff.rst``
   * - ``signoff-mazurka-f695313``
     - ``signoff run signoff/mazurka.toml --record`` at ``f695313``
     - SIGNOFF FAIL: 28 checks passed, DRC failed on 8 markers of M4.S.2
       inside ``u_slice2``
     - ``top-signoff.rst``
   * - ``signoff-slice-bc1145a``
     - ``signoff run signoff/search_slice.toml --record`` at ``bc1145a``
     - SIGNOFF PASS, 27 checks passed
     - ``top-signoff.rst``
   * - ``verify-bc1145a``
     - ``make verify`` on the final netlists of ``bc1145a``
     - every check passed: hit 8 cycles, merge 36, reset, BIST of all 22
       SRAMs with and without faults, all 24 chains shift
     - ``top-signoff.rst``
   * - ``flat-bc1145a``
     - ``make flat`` on the final layouts of ``bc1145a``
     - every item passed: setup +127.5 ps at SS, hold +8.2 ps at FF
     - ``top-signoff.rst``
   * - ``check-df4af27``
     - ``make final-check-search_slice final-check-mazurka`` on the final
       layouts of ``bc1145a``, with the check of ``df4af27``
     - every check passed; SLVT 1.9% of the slice's cells and 0.8% of the
       top's
     - ``top-signoff.rst``
   * - ``handoff-bc1145a``
     - ``make handoff`` on the final layouts of ``bc1145a``
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and both SDCs of each level in ``build/handoff``, 609 MB
     - 
   * - ``signoff-mazurka-df4af27``
     - ``signoff run signoff/mazurka.toml --record`` at ``df4af27``, on the
       layout of ``bc1145a``
     - SIGNOFF PASS, 29 checks passed: setup +140.2 ps and hold +8.7 ps at
       worst, drop 1.32% and 1.19%, DRC clean in 286 of 1,428 windows
     - ``top-signoff.rst``
   * - ``drop-df4af27``
     - ``make drop`` on the reports of ``signoff-slice-bc1145a`` and
       ``signoff-mazurka-df4af27``
     - every placement passed, at most 1.83% at 1.25 times peak power
       (``u_slice3``, VDD), against 3%
     - ``top-signoff.rst``
   * - ``ci-df4af27``
     - ``.ci/run`` with an empty ``HOME``, at ``df4af27``
     - every step passed in 13 min 1 s, beside the whole sign-off of the top
     - 
   * - ``make-signoff-fa7f34c``
     - ``make signoff`` at ``fa7f34c``
     - every step passed in 74 min: SIGNOFF PASS at both levels, with the
       figures of ``signoff-slice-bc1145a`` and ``signoff-mazurka-df4af27``;
       flat timing, the floorplan checks, the drop of each placement and
       the own checks passed; the layout stages were already built
     - 
