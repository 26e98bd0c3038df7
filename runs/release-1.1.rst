Release 1.1
===========

Run ``release-1.1`` is the release run of commit ``6a6de6a``, in a checkout
of its own whose build folder was empty, started at 16:52 UTC with
``scripts/release.sh 8 3``. ``make signoff`` rebuilt release 1.0, compared
its netlists and DEFs with release 1.0's, applied the counter-clear ECO and
signed off the slice and the ECO's top. Each step's log is in
``build/release``.

The script was changed by hand during the run. It would have run the top's
release bars after ``make signoff`` and the third DRC draw after that, which
would have ended after this session. Its main process was stopped at 17:12,
with ``make signoff`` and the slice's release bars left running, and the
remaining steps were started from a shell with the script's own commands:
the third draw of the top's DRC windows at once, beside the slice's
sign-off, and the hand-off views and the top's release bars once ``make
signoff`` reached the top's sign-off. The top's release bars were then
stopped at 18:12, because the machine had 3 GB of memory left with five
sign-off runs side by side, and were not run again (section Open).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``
     - every step passed
     - 9,205 s
   * - of which release 1.0 rebuilt (slice, top) and compared
     - passed, the four files equal to ``runs/release-1.0.sha256``
     - 197 s, 338 s, 9 s
   * - of which the ECO, to GDS and timing views
     - passed
     - 189 s
   * - of which the slice's whole run, beside the top's layout
     - SIGNOFF PASS, 28 checks, record compared
     - 2,704 s
   * - of which the ECO's top's whole run
       (``signoff/mazurka_counter_clear.toml``)
     - SIGNOFF PASS, 31 checks, record compared, ``[frozen]`` goals met
     - 6,123 s
   * - of which flat timing, floorplan checks, drop, ``make verify`` and
       ``make verify-counter-clear`` on the ECO's layout
     - passed
     - 161 s
   * - ``signoff run signoff/search_slice.toml --release -j 4``
     - SIGNOFF PASS, 28 checks
     - 4,889 s
   * - ``signoff run signoff/mazurka_counter_clear.toml --release``
     - stopped after 1,797 s, before a verdict, not run again
     - 
   * - Third draw of the top's DRC windows (``--seed 3 -j 10``), on the
       ECO's layout
     - passed, 0 markers judged in 286 windows
     - 7,205 s
   * - ``make handoff``
     - passed
     - 1,885 s
   * - ``make handoff-check``
     - 12 of 12 SDCs equal to the committed constraints within 0.01 ps
     - 1,204 s

The last lines of the runs (``build/release/*.log``)::

    release: make-signoff | signoff: every step passed
    SIGNOFF PASS search_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mazurka_counter_clear: 31 passed; not applicable: lock, antenna, rebuilt
    PASS  record       20 of 20 items passed, 0 s
    release: release-slice | SIGNOFF PASS search_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release: drc-top | SIGNOFF PARTIAL mazurka_counter_clear (not signed off): 1 passed; ...
    PASS  drc          3 of 3 items passed, 7202 s
    release: handoff-check | handoff-check: 6 passed, 0 failed   (each level)

Release 1.0 rebuilt
-------------------

``make release-1.0-files`` compared the rebuilt release 1.0 with
``runs/release-1.0.sha256``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
     - In the record of release 1.0
   * - ``search_slice/final.v``
     - ``a362822d505a2f2f``
     - ``a362822d505a2f2f`` (``search_slice.v``)
   * - ``search_slice/final.def``
     - ``565353b791a46ffd``
     - not recorded
   * - ``mazurka/final.v``
     - ``e4b984630e739948``
     - ``e4b984630e739948`` (``mazurka.v``)
   * - ``mazurka/final.def``
     - ``1989ba33bbbd1a79``
     - not recorded

The record of release 1.0 gave no hash of the DEF files.
``runs/release-1.0.sha256`` took them from the first rebuild of this session
(run ``rebuild-acdd274``), whose netlists, LEF, Liberty and SPEF files all had
the SHA-256 that the record of release 1.0 gives. Every file of that record
but the top's GDS matched. The top's GDS is written by KLayout's merge,
whose library header carries the time of writing.

The ECO
-------

The ECO stage of the run gave the figures of the run record Counter-clear
ECO: 750 cells in the cones, 754 cells added, 639 swept, none moved, in
75 s. The ECO's final DEF and netlist have the same SHA-256 as those of run
``eco-bdbad88`` (``f79dca843604b34e`` and ``e7f09604fe792431``). The top's
whole rebuild in ``make signoff`` (synthesis, every layout stage, GDS and
timing views) took 338 s, and the ECO's step (patched sources, synthesis,
cones, the ECO stage, final views, GDS and timing views) 189 s.

Figures of the whole runs in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``search_slice``
     - ``mazurka_counter_clear``
   * - Setup slack, ``func``, SS / TT / FF (ps)
     - +105.7 / +193.8 / +239.0
     - +123.8 / +263.0 / +336.5
   * - Hold slack, ``func``, SS / TT / FF (ps)
     - +23.9 / +16.3 / +8.9
     - +19.0 / +11.8 / +6.0
   * - Setup slack, ``shift``, SS / TT / FF (ps)
     - +7,376 / +7,545 / +7,636
     - +5,958 / +6,615 / +6,964
   * - Power over the busiest window (mW)
     - 36.0
     - 195.0
   * - Cells at synthesis
     - 30,812
     - 34,479
   * - Cell area (um2)
     - 5,739
     - 7,273
   * - Wire length (um)
     - 240,562
     - 697,648
   * - Distances a cycle
     - 0.853
     - 0.853
   * - ``[frozen]`` cells added, removed, resized, moved
     - none
     - 754, 639, 0, 0
   * - ``[frozen]`` nets routed again
     - none
     - 1,702

Drop of each slice placement at 1.25 times the power of the busiest window
(``make drop``), against 3% per rail: the same figures as release 1.0, at
most 1.875% (``u_slice3``, VDD). The hand-off check timed the top's
hand-off SDCs on the ECO's layout within 0.002 ps of the committed
constraints in all six modes and corners, and the slice's as before.

DRC windows
-----------

Each whole run of the top draws 286 of its 1,428 windows of 10 um. The
whole run of the ECO's top in ``make signoff`` drew the same windows as
release 1.0's whole runs: ``scripts/drc_windows.py`` matched 285 of them by
the centre of their shapes to release 1.0's draw (whose window files were
kept from a run stopped once it had written them), and the one left lies
where the ECO changed the layout. The third draw (``--seed 3``) took 286
windows, 129 of them not drawn before, so the top's draws have now covered
415 of its 1,428 windows (29%), against 286 (20%) in release 1.0. The third
draw repeated 157 windows of the first, where a uniform draw would repeat
about 57, so the draw favours some windows, which this run did not examine.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Markers judged
     - Markers in stock rules, not judged
   * - whole run of release 1.0 (run ``signoff-mazurka-e246504``)
     - 286
     - 286
     - 0
     - 241,023
   * - whole run of the ECO's top (``make signoff``)
     - 286
     - 0
     - 0
     - 241,009
   * - third draw, ``--seed 3``, on the ECO's top
     - 286
     - 129
     - 0
     - 241,529

The second draw of release 1.0 (``--seed 2``) was stopped after 15 windows
and is not counted. The slice's draws are release 1.0's, since the slice did
not change: about 66 of its 208 windows.

The top's release bars
----------------------

The top's release bars were applied in run ``release-1.1-bars``, after this
record's first version had landed. The run used a clean checkout of ``main``
at ``2518ea8``, whose design, RTL, scripts and configurations are those of
``6a6de6a``, with the locked specification beside it as in the working
checkout and an empty build folder. ``make slice-route top-route
release-1.0-files eco-route`` rebuilt release 1.0 (``search_slice/final.v``,
``search_slice/final.def``, ``mazurka/final.v`` and ``mazurka/final.def``
all OK against ``runs/release-1.0.sha256``) and applied the ECO. The ECO's
final DEF and netlist came out with the SHA-256 of run ``release-1.1``::

  f79dca843604b34ee3ca2b1292051ca76dfa35ded2a2109250df75cb420b049f  eco/counter_clear/mazurka/final.def
  e7f09604fe79243176346ba9affd8b39904ec6aae97f45f79aacc0131261aa1c  eco/counter_clear/mazurka/final.v

so the bars judged the released layout. Memory was checked before each run
(45 GB free before the last).

.. list-table::
   :header-rows: 1

   * - Run
     - Beside it
     - Outcome
   * - ``signoff run signoff/mazurka_counter_clear.toml --release -j 11``
     - layouts of release 1.2 at 4 to 6 threads
     - every check passed up to ``drc`` (4,648 s), ``lock`` passed with 2 of
       2 items, and ``levels`` failed: "search_slice: no run of its own has
       judged this GDS". The checkout had no sign-off run of the slice, which
       ``make signoff`` runs first. The run was stopped at 4,704 s, during
       the faults, since its verdict could no longer pass.
   * - ``signoff run signoff/search_slice.toml -j 6``
     - the first run, then layouts
     - SIGNOFF PASS, 29 checks, 1,819 s
   * - ``signoff run signoff/mazurka_counter_clear.toml --release -j 11``
     - a sign-off of the slice and a layout of release 1.2
     - every check passed through ``drc`` (4,867 s), ``levels`` and ``goals``,
       then the kernel stopped the run for memory at 5,326 s, while the
       faults' benches compiled
   * - ``signoff run signoff/mazurka_counter_clear.toml --release -j 11``
     - nothing
     - SIGNOFF PASS, 32 checks (antenna and rebuilt not applicable), in
       4,939 s from 23:28 UTC

``lock`` was judged in every run of the top and passed with both of its
items, so the release bars of release 1.1's top are met. The last lines of
the last run's log::

  PASS  drc          3 of 3 items passed, 4120 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 803 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mazurka_counter_clear: 32 passed; not applicable: antenna, rebuilt

Open
----

* The top's release bars (``signoff run signoff/mazurka_counter_clear.toml
  --release``) were stopped after 30 minutes, before any verdict, and not run
  again in this run, so run ``release-1.1`` has no release-bar verdict for
  the top. The whole run in ``make signoff`` ran every check that the bars
  run, and the pending list is empty, but the bars themselves were not
  applied. Closed later by run ``release-1.1-bars`` on the same layout, with
  SIGNOFF PASS (section The top's release bars).
* The release checkout lay in a folder with no copy of the locked
  specification beside it, so the ``lock`` check of every run in it had
  nothing to compare and gave N/A. ``signoff lock`` in the working checkout
  of the same files passed. Closed later by run ``release-1.1-bars``, whose
  ``lock`` was judged and passed, and ``scripts/release.sh`` now stops unless
  ``signoff lock`` passes.
* ``scripts/release.sh`` was not run to its end as committed: its steps were
  rearranged by hand during the run (top of this record).
* The third DRC draw ran beside the other runs with the lowest priority, not
  alone after them. It completed.
