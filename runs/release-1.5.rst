Release 1.5
===========

Release 1.5 puts a fault of release 1.4 right in one new layout of the 800
MHz grade: a slice's ready batch could wait without bound while later
batches of its slice were sent. A reading of every other pick found one more
of the same kind in the visited filter. Both levels were laid out anew by
``make r15`` with release 1.2's settings, signed off with the same limits,
and then built and judged once more by the release run.

The two faults
--------------

The batch packer's pick
~~~~~~~~~~~~~~~~~~~~~~~

The packer kept the lowest-numbered buffer among those that are complete,
the oldest of their own query, and of a query with a batch slot free, and it
filled the lowest free buffer. When the array took requests slowly, the
filter filled a freed lower buffer with another query's batch before the
next send, so a batch in buffer 3 was passed over again and again. The fix
(``eco/oldest_batch/rtl.patch``) picks the ready buffer that no other ready
buffer is older than, from the ``older`` matrix that the packer already
keeps.

The bench's new batch order check (``eco/oldest_batch/tb.patch``) runs in
every run, and the case of the fault runs as the third phase of the run
``+test=random +seed=11 +fairness``. On release 1.4's RTL it fails there, in
sign-off's simulator::

    slot 8 of slice 1 passed by 17 requests of other slots of its slice in
    cycle 9545 of the batch phase (67579 of the run), above 16: it has waited
    since cycle 7965 of the batch phase (65999 of the run) with 2 of the 4
    batches of its expansion sent and 0 outstanding

The phase first took seed 8. Under it release 1.4 failed, but the packer's
fault (``faults/packer_lowest_first.patch``), planted in release 1.5's RTL,
passed with at most 7 requests, because the filter's change moves the
traffic. Under seeds 1 to 12 that fault failed 11 times, and release 1.4
failed under all but seeds 2 and 3, where it reached exactly 16. The phase
now takes seed 1, under which release 1.4 and the fault fail and release
1.5 passes with at most 3 requests. No waiting batch of release 1.5 is
passed by more than 3 requests under any of these seeds.

The filter's clears
~~~~~~~~~~~~~~~~~~~

The visited filter took a pending clear before a neighbor line held at its
first ID. A command with hop limit 0 asks for no line and ends at once, so
the clears of such commands can follow one another. The fix gives a held line
its turn once it has waited through one clear. ``tb_clear.patch`` ends the
``filter`` run with seven slots of slice 0 reissuing hop-limit-0 commands
while slot 7 runs one query whose line comes from memory. On release 1.4's
RTL it fails::

    slot 7 took its command in cycle 11256, and 17 results of slots 0 to 6
    of slice 0 have left since without its result, above 16 (its line came
    in cycle 11405)

On release 1.5 slot 7's result leaves 288 cycles after its command, after 6
results of the other slots.

Workload
~~~~~~~~

Sign-off's workload run gives 0.833 distances a cycle (0.746 without
padding) against release 1.4's 0.853 (0.764), and merges of at most 35
cycles as before. The figure comes from one run at sign-off's seed, and
run ``workload-seeds-1.5`` (``scripts/workload_seeds.sh`` on the benches
that sign-off built) gave the spread over 60 seeds:

.. list-table::
   :header-rows: 1

   * - Bench
     - At sign-off's seed
     - Mean of 60 seeds
     - Standard deviation, range
   * - release 1.4
     - 0.853
     - 0.8320
     - 0.0092, 0.809 to 0.853
   * - release 1.5
     - 0.833
     - 0.8296
     - 0.0114, 0.794 to 0.852

Release 1.4's sign-off figure is its best of the 60 seeds. With only the
packer's change the mean was 0.8328, and with only the filter's 0.8313, on
benches built the same way. The means differ by less than their spread, but
the figure that sign-off measures is lower, so release 1.5's bar of no
workload figure below release 1.4's is not met (``signoff/pending``).

The layout
----------

``make r15`` builds both levels from ``make r15-sources`` (release 1.4's
sources with ``eco/oldest_batch``'s patches) with release 1.2's settings.
Synthesis gives the slice 27,831 cells against 27,752, and the slice keeps
release 1.4's outline of 150.336 x 124.2 um. The top keeps release 1.4's die,
region and pins, and its LEF is the same file (SHA-256 ``54b48081...``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.4
     - Release 1.5
   * - Setup at SS: slice, top, flat (``make flat``)
     - +106.4, +176.4, +92.2 ps
     - +131.5, +149.6, +139.1 ps
   * - Hold at FF: slice, top, flat
     - +8.2, +9.1, +9.1 ps
     - +12.1, +8.6, +8.8 ps
   * - Hold cells (hold census): slice, top
     - 1,243, 2,925
     - 1,340, 4,491
   * - Cell area: slice, top, whole design
     - 5,447.8, 6,895.6, 28,687.0 um2
     - 5,520.8, 7,031.5, 29,114.8 um2
   * - Power at peak load: slice, top with slices and SRAMs
     - 34.25, 187.22 mW
     - 34.07, 186.63 mW
   * - Worst drop at 1.25 times peak power (``make drop``)
     - 1.629% (``u_slice0``, VDD)
     - 1.751% (``u_slice1``, VSS)
   * - SLVT share (floorplan checks): slice, top
     - 0.8%, 2.1%
     - 0.1%, 0.5%
   * - Worst ``scan_en`` hold at FF to ``clk`` and ``csr_clk`` flops
       (``make r15-scan-enable``)
     - +86.7, +106.7 ps
     - +48.6, +117.7 ps
   * - Throughput, merge cycles (bench)
     - 0.853, 35
     - 0.833, 35

The slice's tree reaches its registers 15 ps sooner at FF (106.2 against
121.0 ps), and setup gained 25 ps. Hold cells rose at both levels. In the
slice, 662 of the 1,340 cells are on the slice's inputs, as before. In the
top, whose RTL and settings are release 1.4's, register to register ends
took 1,900 cells against 575 (988 ends padded against 414, with a worst
unpadded hold slack of -9.0 ps against -2.9 ps), and SRAM inputs 123 against
0, while the top's tree came out with 17.7 ps of skew against 24.9 ps. No
setting was changed for it, since release 1.5 changes only the RTL. Both
hold targets stay missed (``signoff/pending``).

Run ``hold-top-1.5`` looked for the cause of the top's padding, in a later
session, on the final layouts of both releases at FF in mode ``func``
(OpenSTA on each final DEF with its SPEF, and again with every hold cell
removed and the wires estimated from placement, as the clock tree stage
times them; the stage databases themselves could not be read by the open
tools). Of the 988 padded register to register ends, 892 are in
``u_router`` (254 of 414 in release 1.4). The top's new tree parts into a
west and an east branch one buffer below its root, and the line between
them runs through ``u_router``: its read gate and its first sender's gate
hang in the west branch, its skid gate and second sender's gate and 171 of
its 248 ungated arrival registers in the east. In release 1.4 all of
``u_router`` shared the tree down to the fifth level or below. Launch and
capture clocks of the same 213 ends now share 53 to 60 ps of path against
250 to 284 ps, so the 5% clock derates act on 265 to 310 ps of unshared
path, and reconvergence removal gives back 7.4 ps against 33.7 ps. Their
data delay is unchanged (48 ps), and their slack before repair fell from
+26.7 to -7.2 ps. With each end's release 1.4 credit, 38 of the 259 ends
under the 5 ps margin would still need padding. ``u_router``'s registers
moved by 1.4 um (median), while the slices' clock pins report 12 ps less
insertion delay at FF and 4,411 of the 10,166 clock sinks moved more than 5
um; why the tree builder cut through ``u_router`` was not tested. The test:
the clock tree stage of release 1.5 again with release 1.4's slice views,
and of release 1.4 with release 1.5's. The fix to try: ``u_router``'s four
gates and arrival registers under one branch after the tree is built.

Release run
-----------

Run ``release-1.5`` is ``scripts/release.sh 8 "" mazurka`` on commit
``f297ed9``, in a clean clone beside the locked specification with an empty
build folder, started at 18:26 UTC. ``signoff lock`` printed ``LOCK PASS``.
No earlier run of the top had recorded release 1.5's figures, so the script
passed the top's sign-off ``--record`` as well as ``--release``. In ``make
signoff``:

* ``release-1.4``: release 1.4 rebuilt, five files equal to
  ``runs/release-1.4.sha256`` (432 s).
* Both levels of release 1.5 laid out, with the DEFs and netlists of run
  ``implement-1.5``, and the top's LEF equal to release 1.4's.
* ``signoff run signoff/search_slice_1.5.toml --release -j 7``: SIGNOFF PASS,
  29 checks, ``lock`` and ``record`` (19 of 19) passed (1,976 s).
* ``make handoff`` and ``make handoff-check`` passed (1,067 s and 944 s).
* ``signoff run signoff/mazurka_1.5.toml --release --record -j 8``: SIGNOFF
  ERROR in 2 s, with the message below. A release run compares the figures
  with the record and cannot write them.

  ::

      SIGNOFF ERROR: CI and releases compare figures with the record; write
      it in a run of your own

* Flat timing (setup +139.1 ps at SS, hold +8.8 ps at FF in mode ``func``),
  both levels' floorplan checks, ``make verify`` on release 1.5's sources and
  netlists (cache hit 8 cycles), the counter clear's bench and the hold
  census passed. ``drop`` and ``census`` failed, since they read the top's
  sign-off report, which did not exist.
* The layouts equal ``runs/release-1.5.sha256``, and the slice's report says
  PASS as a release run.

The top was then judged in the same clone and build by ``signoff run
signoff/mazurka_1.5.toml --record -j 8``, a whole run that is not a release
run, from 19:13 UTC. It passed 30 checks (antenna and rebuilt not
applicable), among them ``frozen`` against release 1.4's top, ``levels``,
``goals``, ``mutants``, ``coverage``, and ``drc`` with 0 markers judged in
286 of the 1,428 windows. In ``faults``, with ten fault benches compiling
side by side, the kernel stopped the run for memory (sign-off's own process
held 9.2 GB) at 20:44, before it wrote its report and figures. ``faults``
then ran alone at ``-j 3`` on the same build: PASS, 11 of 11 faults caught, among them the packer's, in 1,876 s.

Every check of the top had therefore passed on this build, but in two runs,
neither of them a release run, so the top was not signed off in run
``release-1.5``, and it wrote none of the top's figures. The top's release
run followed in a later session (section Release run of the top). The
surviving mutants that the run listed, the same four as in that release
run:

::

    survivor 1 (all): mz_cache_misses.sv:244: u_core_reset_sync.u_sync.stage2
      inverted, in the logic of u_cache.u_misses.stale
    survivor 26 (all): mz_sram_256x128.sv:24: u_slice2.u_queue_a.macro_we
      stuck at 1
    survivor 93 (control): slice_queue_merger.sv:254: '4'(index) <
      window_count' stuck at 1, in u_slice1.u_queue_merger.joined_expanded
    survivor 99 (control): the same line, in u_slice0

A first start of the release run on commit ``e56411a`` (run
``release-1.5-stopped``) was stopped in the slice's sign-off. A direct run
of the fairness run with ``faults/packer_lowest_first.patch`` planted had
passed under the batch phase's seed 8, so the top's ``faults`` check would
have failed. The seed became 1 (section The batch packer's pick), and the
run was started again from an empty build folder.

Release run of the top
----------------------

The session after run ``release-1.5`` had a new machine with an empty build
folder. In a clean clone of commit ``a2b0f8d`` beside the locked specification
(``signoff lock``: ``LOCK PASS``), with ``build`` a link to a new folder:

* ``make release-1.4 THREADS=8`` rebuilt release 1.4, with the five files of
  ``runs/release-1.4.sha256``, and ``make r15`` at THREADS=8 laid out both
  levels, with the five files of ``runs/release-1.5.sha256``. The top's LEF
  again equals release 1.4's (``make abstract``).
* Run ``signoff-slice-1.5b``, ``signoff run signoff/search_slice_1.5.toml -j
  7``: SIGNOFF PASS, 29 checks, record 19 of 19. It is not a release run; it
  gives the top's ``levels`` check a report on this build.
* Run ``signoff-top-1.5``, ``signoff run signoff/mazurka_1.5.toml --record
  --only size,placement,frozen,slack,bench,routing,exceptions,constrained,power
  -j 8``, which wrote 17 of the top's 18 figures. Its ``power`` check ran
  before the slice's run had written its report, and failed::

      ERROR power        0 of 1 items passed, 550 s
              error run: macro.report: there is no file build/signoff/search_slice_1.5/report.json

  ``--record --only power -j 8`` then passed and wrote ``power_mw``. The 18
  rows are in ``signoff.csv`` at commit ``402aaf1``, which changes nothing
  else.
* The clone was brought up to commit ``402aaf1``, and run
  ``release-1.5-top``, ``signoff run signoff/mazurka_1.5.toml --release -j
  6``, ran alone on the machine from 22:40 to 23:50 UTC. Its ``faults``
  check, stopped for memory at ``-j 8`` beside the hand-off in run
  ``release-1.5``, ended at ``-j 6`` in 734 s. The report's last lines::

      PASS  drc          3 of 3 items passed, 3448 s
              note: the deck ran on 286 of the die's 1428 windows; --seed draws others
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       11 of 11 items passed, 734 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS mazurka_1.5: 32 passed; not applicable: antenna, rebuilt

* On the same build: ``make flat`` (16 of 16 checks), both levels' floorplan
  and scan checks, ``make verify`` on release 1.5's sources (cache hit 8
  cycles), ``make verify-counter-clear``, the hold census and ``make drop``
  (0 failed) passed. ``make census`` met the area target (29,114.8 um2, 4.0%
  above release 1.2's) and failed on the two hold targets, which are listed
  (``signoff/pending``). The hand-off views were not written again on this
  build.
* ``.ci/run`` with an empty ``HOME``, on commit ``402aaf1`` in the working
  checkout with its own build folder, passed every step in 819 s.
* Run ``drc-top-1.5-seed15``, ``signoff run signoff/mazurka_1.5.toml --only
  drc --seed 15 -j 8`` on the same build, a second draw of the top's DRC
  windows: PASS, 0 markers judged in 286 of the 1,428 windows (1,719 s).

The top's figures from the release run: setup +149.6 ps at SS, hold +8.6 ps
at FF (``func``), clock skew 35.7 ps, cell area 7,031.5 um2 of which 348.3
um2 are the 4,491 hold cells, power 186.63 mW at peak load with the slices
and SRAMs (10.36 mW of it in the top's standard cells), static drop 1.32% in
the ``ir`` check, 0 DRC markers judged in 286 of 1,428 windows, lines
99.8% and branches 97.0% covered, and 93.3% of mutants caught, 90.0% of the
control mutants. ``make drop`` gives 1.751% at 1.25 times peak power at
``u_slice1`` on VSS, against the specification's 3%.

The slice's release run is run ``release-1.5``, on the previous machine and
on layouts equal by SHA-256. The top's ``levels`` check read the slice's
non-release report of run ``signoff-slice-1.5b`` on this build, which passed
with the same figures.

What was not checked
--------------------

* The top's DRC windows outside its two draws of 286 of 1,428, and the
  slice's outside its draw of 42 of 208.
* The clear phase and the batch phase each watch one case. The filter's
  change has no case at the top with back-pressure or several slices.
* Crosstalk, and the SRAMs' power, which is estimated.
