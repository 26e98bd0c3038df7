Release 1.0
===========

Run ``release-1.0`` is ``scripts/release.sh 8`` on commit ``9b5461b``, in a
checkout of its own whose build folder was empty. It started at 08:45:49 UTC
and ran for 141 minutes, and the top's release bars then ran again on their
own (below). The script runs ``make signoff`` with 8
threads. Once the slice's whole run has written its report, it runs three
more branches beside the rest of ``make signoff``. The first runs
``signoff run --release`` at the slice and then at the top. The second draws
the DRC windows of each level again with ``--seed 2``. The third runs
``make handoff`` and ``make handoff-check``. Each step's log is in
``build/release``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``
     - every step passed
     - 7,744 s
   * - of which the slice's whole run
     - SIGNOFF PASS, 28 checks, record compared
     - 1,267 s
   * - of which the top's whole run
     - SIGNOFF PASS, 30 checks, record compared
     - 5,785 s
   * - of which flat timing, floorplan checks, drop and own checks
     - passed
     - 206 s
   * - ``signoff run signoff/search_slice.toml --release``
     - SIGNOFF PASS, 29 checks
     - 3,330 s
   * - ``signoff run signoff/mazurka.toml --release -j 6``
     - stopped in its DRC, after 19 of 286 windows
     - 3,400 s
   * - ``signoff run signoff/mazurka.toml --release``, run again alone
     - SIGNOFF PASS, 30 checks
     - 3,560 s
   * - Slice DRC, second draw (``--seed 2``)
     - passed, 0 markers judged, 18,484 markers in 11 stock rules
     - 2,276 s
   * - Top DRC, second draw (``--seed 2``)
     - stopped after 15 of 286 windows, not run again
     - 3,159 s
   * - ``make handoff``
     - passed
     - 2,136 s
   * - ``make handoff-check``
     - 12 of 12 SDCs equal to the committed constraints within 0.01 ps
     - 1,316 s

With the slice's release bars, the top's whole run, both second DRC draws and
the hand-off views side by side, the top's DRC windows ran four at a time,
about 1.3 a minute, which would have ended the two top DRC runs about two
hours later. Both were stopped at 11:07 UTC, and the top's release bars ran
again alone with every core.

The last lines of the runs (``build/release/*.log``)::

    release: make-signoff | signoff: every step passed
    SIGNOFF PASS search_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mazurka: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release: release-slice | SIGNOFF PASS search_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: handoff-check | handoff-check: 12 passed, 0 failed
    SIGNOFF PASS mazurka: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s

The release rebuilt both levels cell for cell as the layouts of commit
``c1c4de5``, on which runs ``signoff-slice-3d37ce7`` and
``signoff-mazurka-e246504`` recorded the figures. The final netlists and DEF
files have the same SHA-256, and sign-off's record check compared every main
figure with ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``search_slice``
     - ``mazurka``
   * - Setup slack, mode ``func``, SS (ps)
     - +105.7
     - +125.9
   * - Setup slack, mode ``func``, TT (ps)
     - +193.8
     - +263.7
   * - Setup slack, mode ``func``, FF (ps)
     - +239.0
     - +336.5
   * - Hold slack, mode ``func``, SS (ps)
     - +23.9
     - +19.0
   * - Hold slack, mode ``func``, TT (ps)
     - +16.3
     - +11.8
   * - Hold slack, mode ``func``, FF (ps)
     - +8.9
     - +6.0
   * - Setup slack, mode ``shift``, SS (ps)
     - +7376.2
     - +5960.9
   * - Setup slack, mode ``shift``, TT (ps)
     - +7544.8
     - +6616.9
   * - Setup slack, mode ``shift``, FF (ps)
     - +7636.4
     - +6964.6
   * - Hold slack, mode ``shift``, SS (ps)
     - +23.9
     - +19.0
   * - Hold slack, mode ``shift``, TT (ps)
     - +16.3
     - +11.8
   * - Hold slack, mode ``shift``, FF (ps)
     - +8.9
     - +6.0
   * - Power over the busiest window (mW)
     - 36.0
     - 195.0
   * - Worst static drop (% of 0.7 V)
     - 0.262
     - 1.324
   * - Mean clock arrival at SS (ps)
     - 226
     - 438
   * - Clock skew (ps)
     - 14.8
     - 39.2
   * - Port register skew (ps)
     - 9.3
     - 19.7
   * - Clock slew (ps)
     - 34.7
     - 41.2
   * - Cells at synthesis
     - 30812
     - 34292
   * - Cell area (um2)
     - 5739
     - 7266
   * - Die area (um2)
     - 19262
     - 138312
   * - Wire length (um)
     - 240562
     - 694743
   * - Line coverage (%)
     - 100.0
     - 99.8
   * - Branch coverage (%)
     - 97.2
     - 96.9
   * - Mutants caught (%)
     - 96.7
     - 93.3
   * - Control mutants caught (%)
     - 100.0
     - 90.0
   * - Distances a cycle
     - 0.853
     - 0.853
   * - DRC markers judged
     - 0
     - 0
   * - Markers in stock rules, not judged
     - 18030
     - 241023

The figures are those of the whole runs inside ``make signoff``, which the
release bars repeated. Drop of each slice placement at 1.25 times the power
of the busiest window (``make drop``), against 3% per rail:

.. list-table::
   :header-rows: 1

   * - Placement
     - VDD
     - VSS
   * - ``u_slice0``
     - 1.199%
     - 1.183%
   * - ``u_slice1``
     - 1.403%
     - 1.841%
   * - ``u_slice2``
     - 1.838%
     - 1.463%
   * - ``u_slice3``
     - 1.875%
     - 1.719%

Each placement is the top's drop at the slice's pins plus the slice's own
(0.232% on VDD, 0.262% on VSS), scaled to 1.25 times. Flat timing of both
netlists: setup +117.2 ps at SS, hold +6.1 ps at FF in both modes. The SLVT
share is 1.0% of the slice's 34,372 placed cells and 0.5% of the top's 48,523.

DRC windows
-----------

Each whole run draws 42 of the slice's 208 windows of 10 um and 286 of the
top's 1,428. The second draw took 42 and 286 others with seed 2. Judged by
the shapes in each window's GDS, the two draws of the slice share about 16
windows and cover about 66 of the 208. The top's second draw
was stopped, so only the whole runs' 286 windows of the top were checked. The
rest of each die was not checked by the deck. No draw found a marker outside
the rules that the kit's stock blocks also break.

Hand-off manifest
-----------------

``make handoff`` wrote both levels' views to ``build/handoff`` from the
clean checkout of ``9b5461b``. Each level's ``manifest.txt`` gives the
commit, says that the work tree was clean, and lists each view:

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``search_slice``
     - ``search_slice.gds``
     - 55,790,488
     - ``4b5d864bbe04afbd``
   * - ``search_slice``
     - ``search_slice.lef``
     - 110,068
     - ``dc7a7c69e746a1c8``
   * - ``search_slice``
     - ``search_slice.v``
     - 4,657,543
     - ``a362822d505a2f2f``
   * - ``search_slice``
     - ``search_slice_fast.lib``
     - 1,089,283
     - ``973717614ce62c8c``
   * - ``search_slice``
     - ``search_slice_fast.spef``
     - 43,209,692
     - ``fa8ac74208ca44d8``
   * - ``search_slice``
     - ``search_slice_func_fast.sdc``
     - 17,703
     - ``045a5fb9e5bdfe12``
   * - ``search_slice``
     - ``search_slice_func_slow.sdc``
     - 17,700
     - ``05f0d62dd92cbf4b``
   * - ``search_slice``
     - ``search_slice_func_typical.sdc``
     - 17,709
     - ``20ba5cafe6c34743``
   * - ``search_slice``
     - ``search_slice_shift_fast.sdc``
     - 17,691
     - ``24e920f5dc6e1cdf``
   * - ``search_slice``
     - ``search_slice_shift_slow.sdc``
     - 17,687
     - ``15edf40b36228e56``
   * - ``search_slice``
     - ``search_slice_shift_typical.sdc``
     - 17,697
     - ``f7b174f2c1c99b52``
   * - ``search_slice``
     - ``search_slice_slow.lib``
     - 1,071,108
     - ``f245fef90707fe73``
   * - ``search_slice``
     - ``search_slice_slow.spef``
     - 43,209,692
     - ``fa8ac74208ca44d8``
   * - ``search_slice``
     - ``search_slice_typical.lib``
     - 1,063,772
     - ``264cceb9e4c58943``
   * - ``search_slice``
     - ``search_slice_typical.spef``
     - 43,209,692
     - ``fa8ac74208ca44d8``
   * - ``mazurka``
     - ``mazurka.gds``
     - 146,933,582
     - ``39bfb295c3be2449``
   * - ``mazurka``
     - ``mazurka.lef``
     - 258,900
     - ``54b48081fa7e736b``
   * - ``mazurka``
     - ``mazurka.v``
     - 5,950,165
     - ``e4b984630e739948``
   * - ``mazurka``
     - ``mazurka_fast.lib``
     - 3,543,762
     - ``65262abc94efe52c``
   * - ``mazurka``
     - ``mazurka_fast.spef``
     - 92,169,087
     - ``e8d56ed801f79f34``
   * - ``mazurka``
     - ``mazurka_func_fast.sdc``
     - 71,566
     - ``c30ff7c418137aff``
   * - ``mazurka``
     - ``mazurka_func_slow.sdc``
     - 71,580
     - ``b83cfe91b66f52b1``
   * - ``mazurka``
     - ``mazurka_func_typical.sdc``
     - 71,592
     - ``27bf2e7ff9c3991d``
   * - ``mazurka``
     - ``mazurka_shift_fast.sdc``
     - 66,690
     - ``ad613306c6ae5b49``
   * - ``mazurka``
     - ``mazurka_shift_slow.sdc``
     - 66,702
     - ``52de7e15bd1ff29f``
   * - ``mazurka``
     - ``mazurka_shift_typical.sdc``
     - 66,714
     - ``6f71714024aebc26``
   * - ``mazurka``
     - ``mazurka_slow.lib``
     - 3,583,135
     - ``f1c69dc6e7eec9dd``
   * - ``mazurka``
     - ``mazurka_slow.spef``
     - 92,169,087
     - ``e8d56ed801f79f34``
   * - ``mazurka``
     - ``mazurka_typical.lib``
     - 3,609,919
     - ``adf3d0cce5e939f5``
   * - ``mazurka``
     - ``mazurka_typical.spef``
     - 92,169,087
     - ``e8d56ed801f79f34``

The three SPEF files of a level are one extraction under three names, since
the kit has one set of extraction rules.

What failed or was left out
---------------------------

* The top's second draw of DRC windows was stopped after 15 of its 286
  windows and not run again, so the top's DRC covers the 286 windows of the
  whole runs alone, 20% of the die.
* The script's own run of the top's release bars was stopped in its DRC and
  run again outside the script, so the script's last line lists
  ``release-top`` and ``drc-top`` as failed.
* The overlap of the slice's two DRC draws is an estimate from the shapes in
  each window's GDS, since sign-off does not print the windows it drew.
* No limit of the specification was found to misstate the requirements, and
  ``signoff/pending`` is empty.
