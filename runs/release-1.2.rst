Release 1.2
===========

Run ``release-1.2`` is the release run of commit ``8a1034f``, in a clean
checkout of its own beside the locked specification, whose build folder was
empty, started at 04:47 UTC with ``scripts/release.sh 8 12`` (8 layout
threads, DRC seed 12). ``signoff lock`` printed ``LOCK PASS`` first. ``make
signoff SIGNOFF_RELEASE=1 SIGNOFF_HANDOFF=1`` rebuilt releases 1.0 and 1.1
and compared them with their recorded SHA-256, built both levels of release
1.2, and judged each level once as a release run (``--release``, with
``lock`` judged and nothing open), each in a folder of its own
(``build/signoff/search_slice_1.2`` and ``build/signoff/mazurka_1.2``). The
hand-off views and their SDC check ran beside the top's release run. The
draw of the top's DRC windows with seed 12 was to follow alone. Each step's
log is in ``build/release``.

An earlier try on commit ``aabf32e`` failed the slice's ``record`` check and
was stopped (section First try, stopped).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``signoff lock``
     - ``LOCK PASS``
     -
   * - ``make signoff``: releases 1.0 and 1.1 rebuilt and compared
     - passed, all six files equal to ``runs/release-1.0.sha256`` and
       ``runs/release-1.1.sha256``
     - 575 s
   * - ``make signoff``: the slice and the top of release 1.2 laid out
     - passed; final DEFs equal to those of runs slice h and top i
     - 188 s, 409 s
   * - ``make signoff``: the top's LEF against release 1.1's
     - equal, SHA-256 ``54b48081fa7e736b...``
     - 10 s
   * - ``signoff run signoff/search_slice_1.2.toml --release -j 7``
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` passed
     - 1,346 s
   * - ``signoff run signoff/mazurka_1.2.toml --release -j 11``
     - SIGNOFF PASS, 32 checks (antenna and rebuilt not applicable), ``lock``,
       ``frozen``, ``levels``, ``goals``, ``faults`` (9 of 9) and ``record``
       passed
     - 4,900 s
   * - ``make handoff``, ``make handoff-check``, beside the top's run
     - passed; 6 of 6 SDCs equal to the committed constraints at each level
     - 1,137 s, 1,244 s
   * - flat timing, floorplan checks, drop, ``make verify``, ``make
       verify-counter-clear``, hold census
     - passed
     - 38, 13 and 36, 3, 74, 11, 102 s
   * - ``make census`` (area, power and hold targets)
     - failed, as listed: 3 of 4 targets met, the slice's hold cells 805
       against 550 (``signoff/pending``)
     - 23 s
   * - draw of the top's DRC windows, seed 12, alone
     - not run in this run; run afterwards on the same commit and the same
       layout (section The DRC draw, on a new machine): PASS, 286 windows,
       0 markers judged
     - 902 s

``make signoff`` thus passed every step but ``census``, whose one failed
item is the listed slice hold target. The last lines of the two release
runs::

  SIGNOFF PASS search_slice_1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 4119 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS mazurka_1.2: 32 passed; not applicable: antenna, rebuilt

Release 1.2's files (SHA-256, first 16 digits): slice ``final.def``
``d42595f4a6627076`` and ``final.v`` ``e3bddcb986cce768``; top
``final.def`` ``68a0fd103d46945e``, ``final.v`` ``e4aae0bc8d2cb213`` and
``mazurka.lef`` ``54b48081fa7e736b``, the last equal to release 1.1's.

Figures
-------

From the two release runs' reports, the census (``make census``, files
``runs/census/*-release-1.2.json``) and the hold census of ``make
signoff``. Before is run ``release-1.1`` and its census.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Setup slack, ``func``, SS / TT / FF (ps)
     - +105.7 / +193.8 / +239.0
     - +126.1 / +214.2 / +257.6
     - +123.8 / +263.0 / +336.5
     - +182.4 / +329.5 / +376.5
   * - Hold slack, ``func`` and ``shift``, SS / TT / FF (ps)
     - +23.9 / +16.3 / +8.9
     - +31.9 / +18.9 / +11.1
     - +19.0 / +11.8 / +6.0
     - +5.7 / +9.0 / +4.6
   * - Setup slack, ``shift``, SS / TT / FF (ps)
     - +7,376 / +7,545 / +7,636
     - +7,271 / +7,484 / +7,605
     - +5,958 / +6,615 / +6,964
     - +6,132 / +6,735 / +7,049
   * - Hold cells
     - 1,099
     - 805
     - 6,032
     - 1,142
   * - Placed cells
     -
     - 30,269
     -
     - 40,935
   * - Standard-cell area (um2)
     - 5,738.6
     - 5,329.6
     - 7,273.1
     - 6,666.1
   * - Standard-cell power (mW)
     - 6.701
     - 4.935
     - 11.205
     - 10.098
   * - Power with SRAMs and slices (mW)
     - 36.0
     - 34.2
     - 195.0
     - 186.8
   * - Die (um)
     - 155.088 x 124.2
     - 149.040 x 124.2
     - 831.6 x 166.32
     - 831.6 x 166.32

Hold cells per class, from ``make r12 R12_GOALS=hold-census`` on the
layouts rebuilt in run ``release-1.2-draw`` (equal DEFs and netlists; 47 s),
against the census of release 1.0's layouts in run record Hold cells and
scan enable. Release 1.1's slice is release 1.0's; release 1.1's top is
release 1.0's after the ECO, which removed 14 hold cells and added none,
and it has no census of its own by class. Shift mode gives the same counts.

.. list-table::
   :header-rows: 1

   * - Class (hold cells on each end's worst path, FF, ``func``)
     - Slice 1.1
     - Slice 1.2
     - Top 1.0
     - Top 1.2
   * - inputs to registers and clock gates
     - 528
     - 539
     - 3,041
     - 1,003
   * - register to SRAM input
     - 216
     - 36
     - 1,272
     - 0
   * - register to register D
     - 261
     - 149
     - 1,253
     - 85
   * - scan hops (SI, from inputs and registers)
     - 94
     - 81
     - 303
     - 43
   * - slice outputs to registers
     -
     -
     - 159
     - 11
   * - registers to outputs and clock gates
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,099
     - 805
     - 6,028 (6,046 in the netlist; 6,032 after release 1.1's ECO)
     - 1,142

The SRAM inputs' class fell to 36 and 0 with the SRAMs clocked one level
(two in the top) above their leaf, and register to register with the
skew bound and the unpadded root. The slice's inputs did not fall (539
against 528): 1,078 of its 1,162 input ends are padded, and each keeps
about one delay, which is the listed miss of the slice's target.

The whole design (top and four slices): standard-cell area 30,227.7 to
27,984.4 um2 (-7.4%), standard-cell power 38.009 to 29.838 mW (-21.5%),
SRAM power 157.04 to 157.00 mW (estimates), hold cells 10,428 to 4,362.
Power by group, whole design, in mW (1.1 to 1.2): registers 20.13 to
12.56, clock tree 8.56 to 7.38, clock gates 0.12 to 2.05, combinational
5.27 to 4.87, repair buffers 3.20 to 2.68, hold cells 0.74 to 0.30.

Flat timing of both levels (``make flat``): setup at SS +143.5 ps in mode
``func``, hold +11.7 ps at SS and +5.0 ps at FF, the slices' edges +37.8 and
+12.0 ps of hold. The top's hold at FF (+4.6 ps at the top, +5.0 ps flat) is
thinner than release 1.1's +6.0 ps.

Static drop of each slice placement at 1.25 times the power of the busiest
window (``make drop``), against 3% per rail:

.. list-table::
   :header-rows: 1

   * - Placement
     - VDD
     - VSS
   * - ``u_slice0``
     - 1.488%
     - 1.286%
   * - ``u_slice1``
     - 1.443%
     - 1.540%
   * - ``u_slice2``
     - 1.688%
     - 1.116%
   * - ``u_slice3``
     - 1.356%
     - 1.269%

DRC windows
-----------

The top's release run drew 286 of its windows and judged 0 markers (242,647
markers of stock rules not judged). ``scripts/drc_windows.py`` placed 25 of
them where none of release 1.1's kept draws (the whole run of release 1.0's
layout and the third draw) had a window, so the top's draws cover 440
distinct places. Release 1.2's layout differs from release 1.1's in every
window, so the earlier draws say nothing of it: release 1.2 has one draw
of 286 windows from the release run and a second of 286 (seed 12) from run
``release-1.2-draw`` below, which placed 136 where the first had none: 422
distinct windows of 1,428 (29.6%) have been checked on release 1.2's top,
all with 0 markers judged. The slice's run drew its windows with 0 markers
judged.

The DRC draw, on a new machine
------------------------------

Run ``release-1.2-draw`` made the draw that the release script had not
reached. The machine of run ``release-1.2`` had been replaced, so nothing of
its build folder was left. In a new clean checkout of ``8a1034f`` beside the
locked specification, with an empty build folder, ``scripts/release.sh 8
12`` was started at 14:14 UTC and printed ``LOCK PASS``. It was stopped two
minutes later, during ``make signoff``'s rebuild of release 1.1, because
the whole run would have ended at about the session's landing time; the
rebuild went on to its end. Then, by hand, in that checkout:

* ``make release-1.1`` (started by ``make signoff``): all six files equal to
  ``runs/release-1.0.sha256`` and ``runs/release-1.1.sha256``;
* ``make r12 R12_GOALS="slice-route top-route build/r12/mazurka/mazurka.lef"
  THREADS=8`` (185 s) and ``make abstract-1.2``: the slice's ``final.def``
  and ``final.v`` and the top's ``final.def``, ``final.v`` and
  ``mazurka.lef`` came out with the SHA-256 of run ``release-1.2`` above,
  and the top's LEF equal to release 1.1's;
* alone on the machine, ``signoff run signoff/mazurka_1.2.toml --only drc
  --seed 12 -j 15 --out build/release/drc_top_seed12``;
* then, alone, the same without ``--seed`` (``--out
  build/release/drc_top_default``), which draws the release run's windows,
  so that ``scripts/drc_windows.py`` could compare the two draws; the
  release run's own folder was on the replaced machine.

::

  PASS  drc          3 of 3 items passed, 900 s
          note: the deck ran on 286 of the die's 1428 windows; --seed draws others
          note: 237372 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL mazurka_1.2 (not signed off): 1 passed; not run: lock, design, ...

  drc_windows: build/release/drc_top_default/drc: 286 windows, 286 not drawn before
  drc_windows: build/release/drc_top_seed12/drc: 286 windows, 136 not drawn before
  drc_windows: 422 distinct windows in all

The seed-12 draw judged 0 markers in 286 windows (``gds/wires`` and
``gds/cells`` passed too). The draw without a seed judged 0 markers and
counted 242,647 stock markers, as the release run's ``drc`` did on the same
layout. ``PARTIAL`` is the verdict of any ``--only`` run. Alone at ``-j
15``, a draw took 900 s and 930 s, against 4,119 s for the release run's
``drc`` at ``-j 11`` beside the hand-off views; the script's comment had
estimated an hour. This draw was not made by the release script in the same
run as ``make signoff``: it is a separate run on the same commit and a
rebuilt layout with the same files, as listed above. Its GDS files were not
compared with run ``release-1.2``'s, whose SHA-256 were not recorded.

First try, stopped
------------------

The first try ran ``scripts/release.sh 8 12`` on commit ``aabf32e`` from
02:24 UTC, in a clean checkout beside the locked specification with an empty
build folder (``LOCK PASS``). ``make signoff`` rebuilt releases 1.0 and 1.1
with their recorded SHA-256 (654 s), laid out the slice (149 s) and the top
(269 s), whose final DEFs equalled those of runs slice h and top i, and found
the top's LEF equal to release 1.1's. The slice's release run then failed
one check of 29, ``record``::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for search_slice_1.2: run once with --record, and commit it
  SIGNOFF FAIL search_slice_1.2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2's configurations had never been run with ``--record``, so
``runs/signoff.csv`` had no rows for them, and the top's release run would
have failed the same way. The try was stopped at 03:07 UTC, 14 minutes into
the top's release run, whose checks had passed up to then (``lock``,
``size``, ``structure``, ``placement``, ``grid``, ``equiv``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``design``,
``crossings``, ``frozen``).

The rows were then written in the working checkout, on the same layouts
(equal DEF and GDS SHA-256): ``signoff run signoff/search_slice_1.2.toml
--record -j 7`` (SIGNOFF PASS, 28 checks, 1,396 s) for the slice, and for
the top ``--record --only bench,size,placement,routing,power,slack,exceptions``
and then ``--only constrained``, which give the figures of its row.

Open
----

* The release script did not run the draw of the top's DRC windows itself.
  It was stopped at 06:41 UTC, during the top's faults, so that it would
  not start the draw, which then looked like an hour's work and would have
  ended after the session's landing time. ``make signoff`` ran on to its
  end. The draw was run later, alone, on the same commit and the same
  layout rebuilt on a new machine (section The DRC draw, on a new machine),
  not as one run of the script.
* The slice's hold target is missed: 805 cells against 550
  (``signoff/pending``, run record Area, power and hold recovery for
  release 1.2).
* The top's hold slack at FF (+4.6 ps) is 1.4 ps below release 1.1's.
* The hand-off views and their check ran beside the top's release run, not
  after it; the DRC of that run passed.
