Releases
========

Mazurka-GSS was first released at 800 MHz as release 1.0. Release 1.1 added
the counter clear by a functional ECO on release 1.0's routed top, release
1.2 is a new implementation of both levels at release 1.1's function, with
less area, power and fewer hold cells, release 1.4 serves queries in turn
so that no finished result waits without bound, and release 1.5 sends each
slice's batches in the order in which they became ready. Release 1.3, a 900 MHz grade
of release 1.1's function, is deferred and was not released. Each release
below is given as it stood when it was made: what changed, the run that
built and signed it off, its figures against its targets, and what was left
open. The table of runs (Runs) says what each named run ran, and each run
record gives the reports behind the figures. The make targets that a section
names for releases 1.0 to 1.3 run at commit ``7aa39da``.

Release 1.5
-----------

.. image:: ../runs/mazurka-1.5-routed.png
   :alt: Routed top level of release 1.5, the slices 9.5 um in from each end

The routed top level of release 1.5 (``make routed-picture``, the layout of
``make r15``).

Release 1.5 is a new implementation of both levels with release 1.2's
settings, from release 1.4's sources with the patches of ``eco/oldest_batch``
(``make r15-sources``), in ``build/r15``. It mends two faults of release 1.4
(run record Release 1.5):

* each slice's batch packer sent its lowest-numbered complete buffer, so a
  ready batch could wait for as long as lower buffers were filled again. It
  now sends the oldest ready buffer, and the bench's batch order check holds
  every waiting batch to at most 16 requests of other slots of its slice
* each slice's visited filter took every pending clear before a held
  neighbor line, so a stream of hop-limit-0 commands could hold a line back.
  A line that has waited through one clear now goes before the next

The top keeps release 1.4's die, region, pins and LEF, and the slice keeps
its outline of 150.336 x 124.2 um.

Run ``release-1.5`` (run record Release 1.5) on commit ``f297ed9`` rebuilt
release 1.4 with its recorded SHA-256, laid out both levels with the files of
``runs/release-1.5.sha256``, and signed off the slice as a release run
(SIGNOFF PASS, 29 checks, record 19 of 19). The top's release run there was
refused, since it was asked to write its record as well. In a later session
a new build of commit ``a2b0f8d`` gave the same files, a run with
``--record`` wrote the top's figures (commit ``402aaf1``), and run
``release-1.5-top`` signed off the top as a release run on that build
(SIGNOFF PASS, 32 checks, record 20 of 20, faults 11 of 11).

After the release runs the ``filter`` run gained a case in which both queue
heads equal both batch heads, with a twelfth fault of the top that the case
catches (run record Bench at both levels, section Both queue heads equal to
both batch heads). The release's RTL and layouts did not change. Only the
top's faults check and the benches were run again on the new cases (run
``faults-top-1387dfb``, 12 of 12); the release runs were not repeated.

Against release 1.4: setup at SS +131.5 ps in the slice, +149.6 ps in the
top and +139.1 ps flat, hold at FF +12.1, +8.6 and +8.8 ps, cell area of the
whole design 29,114.8 um2 against 28,687.0, the worst drop at 1.25 times
peak power 1.751% against 1.629%, hold cells 1,340 and 4,491 (1,243 and
2,925, both targets missed), and merges of 35 cycles as before. Sign-off's
workload figure fell from 0.853 to 0.833 distances a cycle at its seed,
while over 60 seeds the means are 0.8320 and 0.8296 (``signoff/pending``).

Release 1.4
-----------

.. image:: ../runs/mazurka-1.4-routed.png
   :alt: Routed top level of release 1.4, the slices 9.5 um in from each end

The routed top level of release 1.4 (``make routed-picture``, the layout of
``make r14``).

Release 1.4 is a new implementation of both levels with release 1.2's
settings, from release 1.1's sources with the patches of ``eco/round_robin``
(``make rr-sources``), in ``build/r14``. It mends four faults of release 1.2
(run record Release 1.4):

* each slice drained the lowest-numbered ended query first, so a higher
  slot's result could wait for as long as its slice had traffic. Ended
  queries, filter clears, expansion requests, marking passes and memory reads
  are now picked in turn, and the bench's fairness check holds every query
  to at most 16 results of other slots of its slice
* the shift constraints gave ``scan_en`` no budget against ``csr_clk``, so
  its paths to the register port's scan flops had no hold check
* ``make verify`` timed release 1.0's RTL, and now runs on the sources that
  ``VERIFY_DESIGN`` names
* no layout stage listed the shift constraints among its inputs

The top keeps release 1.2's die, region, pins and LEF. The slice is 150.336
um wide (149.040 um in release 1.2), from its 54% starting utilization.

Run ``release-1.4`` (run record Release 1.4) on commit ``47c9a26`` rebuilt
release 1.2 at its own commit with its recorded SHA-256, laid out both
levels with the files of ``runs/release-1.4.sha256``, and signed off both
levels as release runs (SIGNOFF PASS, slice 29 and top 32 checks, records
compared). ``make signoff`` passed every step but ``census``, whose one
failed target is the slice's hold cells. Against release 1.2: setup at SS +106.4 and +176.4
ps (slice, top), hold at FF +8.2 and +9.1 ps, flat +92.2 and +9.1 ps, hold
cells 1,243 and 2,925 (805 and 1,142), standard-cell area 28,687.0 um2
(+2.5%), drop at most 1.629%, throughput 0.853 and merges of 35 cycles as
before. The slice's hold target of 550 stays missed (``signoff/pending``).

Release 1.3
-----------

Release 1.3 is a 900 MHz grade of release 1.1's function, with the top's
abstract of release 1.2. It was built and signed off outside a release run at
commit ``7aa39da`` (run record Implementation of release 1.3), and its work
was then deferred. It missed the top's hold target (3,327 cells against
1,256, ``signoff/pending``). When it resumes it takes release 1.5's sources.

Release 1.2
-----------

.. image:: ../runs/mazurka-1.2-routed.png
   :alt: Routed top level of release 1.2, the slices 12 um in from each end

The routed top level of release 1.2 (``make routed-picture-1.2``, the
layout of run top i, which the release run rebuilt with the same DEF).

Release 1.2 is a new implementation of both levels at release 1.1's function,
to recover area, power and hold cells with the top's abstract unchanged, so
that the chip can take it in place of release 1.1. It is built from the
patched sources that ``make eco-sources`` writes, in ``build/r12``, by the
same flow with the settings of ``flow/LEVEL/release-1.2.tcl`` (``make r12``).
Releases 1.0 and 1.1 read none of these settings, and ``make release-1.1``
rebuilds both to their recorded SHA-256. The changes and their causes are in
run record Area, power and hold recovery for release 1.2, judged against the
census of run record Area and power of release 1.1:

* synthesis gates the clocks of registers that share an enable, and the
  gates' test enable is joined to ``scan_en``
* the slice's clock root is no longer padded, its skew bound is 40 ps with
  30 ps on purpose, and its input registers are clocked 30 ps ahead where a
  buffer above their leaf allows it
* each SRAM is clocked one tree level (two in the top) above its leaf
* hold is repaired after the tree and on the extracted routes, not on the
  global routes' estimate
* the slice takes its width from its 54% starting utilization again,
  149.040 um in place of 155.088 um
* the top keeps release 1.1's die, its region in the middle and its pins
  (``flow/mazurka/pin_places_1.1.txt``), so the top's LEF is the same file,
  and the slices' band is empty for 12.096 um at each end of the die, where
  the grid keeps its M6 straps out

Release run
~~~~~~~~~~~

Release 1.2 is commit ``8a1034f``. Run ``release-1.2`` (run record Release
1.2) built it in a clean checkout beside the locked specification with an
empty build folder. ``make signoff`` passed every step but ``census``, whose
one failed item is the listed slice hold target. Releases 1.0 and 1.1 came
out with their recorded SHA-256, and the slice and the top each gave
SIGNOFF PASS as release runs (``--release``, ``lock`` judged, records
compared). The top's LEF equals release 1.1's, and the hand-off views and
their SDC check passed.

The release script stopped before the draw of the top's DRC windows with a
new seed. That draw ran later, alone, on the same commit and the same layout
rebuilt on a new machine (run ``release-1.2-draw``, whose netlists, DEFs and
LEF came out with the SHA-256 of run ``release-1.2``). It judged 0 markers in
286 windows, so 422 of the top's 1,428 windows (29.6%) have been checked on
release 1.2's layout.

Figures
~~~~~~~

The figures of run ``release-1.2``, and before them those of run
``release-1.1``:

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1
     - Release 1.2
   * - Hold cells, slice
     - at most 550
     - 1,099
     - 805, missed (``signoff/pending``)
   * - Hold cells, top
     - at most 3,000
     - 6,032
     - 1,142
   * - Standard-cell area, top and four slices
     - at least 5% below release 1.1
     - 30,227.7 um2
     - 27,984.4 um2, 7.4% below
   * - Standard-cell power at peak load, top and four slices, without SRAMs
     - at least 10% below release 1.1
     - 38.009 mW
     - 29.838 mW, 21.5% below (SRAMs 157.0 mW, estimates, in both)
   * - Worst setup at SS, mode ``func``
     - at least +62.5 ps at each level and flat
     - slice +105.7, top +123.8 ps
     - slice +126.1, top +182.4, flat +143.5 ps
   * - Worst hold, SS / TT / FF
     - 0 or better
     - slice +23.9 / +16.3 / +8.9, top +19.0 / +11.8 / +6.0 ps
     - slice +31.9 / +18.9 / +11.1, top +5.7 / +9.0 / +4.6 ps
   * - Static drop at 1.25 times peak power, each slice placement
     - 3% per rail
     - at most 1.875%
     - at most 1.688% (``u_slice2``, VDD)
   * - Slice starting utilization
     - 54%
     - 53.9%
     - 53.9% (149.040 x 124.2 um)
   * - The top's LEF
     - equal to release 1.1's
     - SHA-256 ``54b48081...``
     - the same file
   * - DRC windows of the top drawn on the release's layout
     - none
     - 415 of 1,428 (29%), on release 1.0's and 1.1's layouts
     - 422 of 1,428 (29.6%), 0 markers (runs ``release-1.2`` and
       ``release-1.2-draw``)

Hold cells per class at FF in mode ``func`` (``make r12
R12_GOALS=hold-census``, on the layouts of run ``release-1.2-draw``, equal to
run ``release-1.2``'s), and before them the census of release 1.0's layouts,
which release 1.1's slice keeps:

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

Setup and hold per mode and corner, power by group and the drop of each rail
are in run record Release 1.2.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* The slice's hold target is missed: 805 hold cells against 550, the one
  failed item of ``census`` and a listed miss in ``signoff/pending``.
* The release script did not draw the top's DRC windows itself. The draw
  was a later run of its own (run ``release-1.2-draw``) on the same commit
  and a rebuilt layout with the same files.
* 1,006 of the top's 1,428 DRC windows (70.4%) have not been drawn on
  release 1.2's layout.

Release 1.2 keeps release 1.1's function, bench and memory models, so the
items of releases 1.1 and 1.0 below that concern them, crosstalk and the
SRAM estimates stay open. Those that describe the layouts of releases 1.0
and 1.1 (their hold cells, the slice's setup loss, the top's worst setup
path and the DRC windows drawn on them) do not describe release 1.2's.

Release 1.1
-----------

.. image:: ../runs/mazurka-counter-clear-routed.png
   :alt: Routed top level, four slices with the top region in the middle

The routed top level of release 1.1 (``make routed-picture``, the top after
the counter-clear ECO on the layout of commit ``c1c4de5``): the slices
``u_slice0`` and ``u_slice1`` on the west, the top region with the cache
macros in the middle, the mirrored ``u_slice2`` and ``u_slice3`` on the
east, and the corridors along the north and south edges. The wide straps
across the die are the top's M8 supply straps.

Release 1.1 lets the driver clear each statistics counter without a core
reset: a write to ``DISTANCES``, ``MERGES``, ``HITS``, ``MISSES``,
``DROPPED`` or ``AXI_ERRORS`` sets that counter to zero (interface
specification, section Register port). The change is a functional ECO on the
routed top of release 1.0 (run record Counter-clear ECO). The frozen RTL,
testbench and layout scripts are unchanged, and the RTL and bench changes are
patches in ``eco/counter_clear``. ``make signoff`` rebuilt release 1.0 cell
for cell, checked its netlists and DEFs against ``runs/release-1.0.sha256``,
applied the ECO, and signed off the slice, which is release 1.0's, and the
ECO's top with ``signoff/mazurka_counter_clear.toml``. The sign-off of
release 1.0's own top stays available as ``make signoff-1.0-top``.

The ECO copies the 750 cells of the changed registers' cones into the routed
database, sweeps the 639 cells that drove only the old next states, and
moves no cell of release 1.0. Setup at SS went from +125.9 to +123.8 ps,
with the new carry chain of ``MERGES`` as the worst path, and hold, power
and drop are unchanged. The hand-off views of the top that differ from
release 1.0's are its GDS, netlist, SPEF, Liberty and SDCs. Its LEF and every
view of the slice are the same files.

Release run
~~~~~~~~~~~

Release 1.1 is commit ``6a6de6a``. Run ``release-1.1`` (run record Release
1.1) built it in a clean checkout with an empty build folder. ``make
signoff`` passed every step, with SIGNOFF PASS for the slice and for the
ECO's top, whose ``[frozen]`` goals were met. Release 1.0's netlists and DEFs
came out with their recorded SHA-256. The slice's release bars gave SIGNOFF
PASS, a third draw of the top's DRC windows passed, and the hand-off views
and their SDC check passed. The top's release bars were stopped before a
verdict in that run. Run ``release-1.1-bars`` applied them later to the same
layout, rebuilt in a clean checkout beside the locked specification, where
the ECO's DEF and netlist came out with the SHA-256 of run ``release-1.1``:
SIGNOFF PASS, 32 checks, with ``lock`` judged and passed (run record Release
1.1, section The top's release bars). Release 1.1 is signed off at both
levels, with the release bars.

Figures
~~~~~~~

Every figure in the table below comes from run ``release-1.1``.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured in release 1.1
   * - Counter clear
     - a write clears the counter, a clear wins over a count in its cycle
     - bench, directed bench and nine faults pass (run record Counter-clear
       ECO)
   * - Start cells moved by the ECO
     - 0
     - 0
   * - Cells added by the ECO
     - at most 1,500, twice the 750 cells of the patch's cones
     - 754
   * - Sustained throughput (``bench_distances_per_cycle``)
     - at least 0.8 distances a cycle
     - 0.853 (0.764 without padding), as in release 1.0
   * - Setup slack, SS / TT / FF, mode ``func``
     - 0 or better
     - slice +105.7 / +193.8 / +239.0 ps; top +123.8 / +263.0 / +336.5 ps
   * - Hold slack, SS / TT / FF, mode ``func``
     - 0 or better
     - slice +23.9 / +16.3 / +8.9 ps; top +19.0 / +11.8 / +6.0 ps
   * - Setup slack, SS / TT / FF, mode ``shift``
     - 0 or better
     - top +5,958 / +6,615 / +6,964 ps; slice as in release 1.0
   * - Static drop at 1.25 times peak power
     - 3% per rail for each slice placement
     - at most 1.875% (``u_slice3``, VDD), as in release 1.0
   * - Power at peak load
     - none
     - slice 36.0 mW, top 195.0 mW (SRAM power estimated)
   * - Line and branch coverage of the patched design
     - at least 90%
     - top 99.8% and 97.0%
   * - Mutants caught in the patched design
     - at least 85% of 30, 70% of 20 in control logic
     - 28 of 30 and 18 of 20, and the nine faults of the clear logic
   * - DRC windows of the top drawn so far
     - none
     - 415 of 1,428 windows (29%) in two draws, against 286 (20%) in
       release 1.0

Closed and open at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed in release 1.1: the counter clear, the crosstalk item of release
1.0's review, whose reason is now the measured cost, and the top's release
bars with ``lock`` judged (run ``release-1.1-bars``). Still open: every item
of release 1.0's known weaknesses below, and these:

* A count in the cycle of a clear is lost, and the ports leave that cycle
  free, so two faults of the clear logic are caught only by the directed
  bench, which reaches into the design.
* Sign-off's mutant draw put no mutant in the clear logic, so the nine fault
  patches stand in for it.
* The new carry chain of ``MERGES`` is now the top's worst setup path
  (+123.8 ps at SS).
* 71% of the top's DRC windows (1,013 of 1,428) have never been drawn.

Release 1.0
-----------

Release 1.0 is commit ``9b5461b``. Run ``release-1.0`` rebuilt both levels
from that commit in a clean checkout with an empty build folder, signed them
off, applied the release bars, drew a second sample of DRC windows and wrote
the hand-off views (``scripts/release.sh``, run record Release 1.0).
``make signoff`` passed every step, with SIGNOFF PASS at both levels, and
the release bars gave SIGNOFF PASS at both levels, so release 1.0 is signed
off. The second draw of DRC windows was completed for the slice and stopped
for the top (Known weaknesses below).

The RTL is frozen at commit ``09b6891``, which fixes the outline: 831.6 x
166.32 um (138,312 um2) for the block and 155.088 x 124.2 um (19,262 um2) for
the slice, both now goals of the specification's limits. The layouts of the
release are those of commit ``c1c4de5``, which the release rebuilt cell for
cell. This pass timed ``scan_en`` in shift mode, cut the hold cells by a
third, faulted each of the 22 SRAMs in turn on the final netlists, gave the
bench a phase that catches two more mutants, took power and drop at the
workload's busiest window, and made the hand-off SDCs stand alone.

Figures
~~~~~~~

Every figure in the table below comes from run ``release-1.0`` but the last.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
   * - Sustained throughput (``bench_distances_per_cycle``)
     - at least 0.8 distances a cycle
     - 0.853 (0.764 without padding)
   * - Merge of one batch
     - at most 40 cycles
     - 36 cycles (35 by the design's own counter)
   * - Cache hit without contention
     - at most 8 cycles
     - 8 cycles
   * - Setup slack, SS / TT / FF, mode ``func``
     - 0 or better
     - slice +105.7 / +193.8 / +239.0 ps; top +125.9 / +263.7 / +336.5 ps;
       flat +117.2 ps at SS and +326.9 ps at FF
   * - Hold slack, SS / TT / FF, mode ``func``
     - 0 or better
     - slice +23.9 / +16.3 / +8.9 ps; top +19.0 / +11.8 / +6.0 ps; flat
       +18.9 ps at SS and +6.1 ps at FF
   * - Setup slack, SS / TT / FF, mode ``shift`` (``scan_en`` free)
     - 0 or better
     - slice +7,376 / +7,545 / +7,636 ps; top +5,961 / +6,617 / +6,965 ps;
       hold as in mode ``func``
   * - Static drop at 1.25 times peak power
     - 3% per rail for each slice placement, shared as 1.8% for the top and
       0.6% for the slice at peak power
     - slice 0.232% on VDD and 0.262% on VSS; top 1.32% and 1.21%; each
       placement at most 1.875% at 1.25 times peak power (``u_slice3``, VDD)
   * - Power at peak load (busiest 640 ns of the workload)
     - none
     - slice 36.0 mW, top 195.0 mW (SRAM power estimated)
   * - SLVT share of cells
     - at most 28%
     - slice 1.0% of 34,372, top 0.5% of 48,523
   * - Slice starting utilization
     - 54%
     - 53.9%
   * - Channels between slices
     - at most 12 um
     - 9.9 um
   * - Line and branch coverage
     - at least 90%
     - slice 100% and 97.2%, top 99.8% and 96.9%
   * - Mutants caught
     - at least 85% of 30, 70% of 20 in control logic
     - slice 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20
   * - Memory BIST on the final netlists
     - all 22 SRAMs
     - each SRAM's fail bit, and only it, rises with a fault in that SRAM
   * - Cells at first synthesis
     - about 26,000 a slice and 16,000 in the top, 120,000 in all
     - 30,812 a slice and 34,292 in the top, 157,540 in all
   * - Placed cells (without fill and taps)
     - about 120,000
     - 34,372 a slice and 48,523 in the top, 186,011 in all
   * - Cache protocol
     - no error or deadlock
     - both models pass (run ``protocol-model``)

The cell counts are well above the plan's estimates, and the table shows them
as measured. Most of the excess is registers kept under their own names: about
8,600 in each slice and 10,300 in the top, where the corridor stages and the
request tables of the cache hold most of them. The hold cells (1,099 a slice
and 6,046 in the top) and the scan flops make up most of the rest.

Known weaknesses
~~~~~~~~~~~~~~~~

* The cache hit meets its limit of 8 cycles with no margin, and the bench
  times only hits with nothing else in flight (13 of them).
* The throughput margin is small: 0.825 to 0.853 distances a cycle over the
  seeds that were run.
* The top keeps 6,046 hold cells and the slice 1,099 (run record Hold cells
  and scan enable). Most pad input paths, whose budgets count from a
  reference register that the timer takes early at hold while the capturing
  register is taken late, against the specification's 0 ps minimum. The rest
  pad SRAM inputs, whose clock pins arrive up to 21 ps late.
* Five mutants survive at sign-off: one of 30 in the slice, two of 30 and two
  of 20 control mutants in the top. Run record Bench at both levels says why
  the ports and registers cannot show them. The two bounds of the bench's
  filter phase that caught two others are measured times with a margin, not
  limits of the specification.
* The memory models inject stuck-at faults on read data only, one cell per
  memory, so BIST is not shown to find coupling, transition or
  address-decoder faults.
* Crosstalk is not analysed. The layout keeps the router's crosstalk repair
  off, because at the top it cost 8,244 buffers.
* DRC runs on samples of windows: 42 of the slice's 208 and 286 of the top's
  1,428. The release drew a second sample of the slice (about 66 windows
  checked in all) but stopped the top's, so 80% of the top's die was not
  drawn.
* SRAM power is an estimate, and so are the power and drop figures.
* The slice lost 15 ps of setup at SS with the chains ordered by clock leaf
  and the delay cells (+121.2 to +105.7 ps).

Deliverables
------------

The specification asks for the deliverables below. Each is built or kept by
the repository as the table says.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it comes from
   * - GDS of the top and of the slice
     - ``make handoff`` writes ``mazurka.gds``, with the four slices merged
       in, and ``search_slice.gds`` under ``build/handoff``. The SRAMs are
       empty cells in both, because the kit has no layout of them.
   * - Netlists of the top and of the slice
     - ``make handoff`` writes the final netlists ``mazurka.v`` and
       ``search_slice.v`` under ``build/handoff``, beside the LEF, Liberty,
       SPEF and SDC views of each level.
   * - Grid scripts
     - ``flow/power_grid.tcl`` runs the grid stage of each level from
       ``flow/mazurka/power_grid.tcl`` and ``flow/search_slice/power_grid.tcl``,
       with the strap widths and pitches in each level's ``settings.tcl``.
   * - Bump map
     - ``flow/mazurka/bumps.txt``, written by ``scripts/bump_map.tcl`` from
       the top's floorplan with ``make bump-map``. The same target writes the
       feed points of the top's sign-off with ``scripts/bump_sources.py``.
   * - Drop of each slice placement at 1.25 times peak power
     - ``make drop`` (``scripts/placement_drop.tcl``) forms it from the
       sign-off reports of both levels. The figures of release 1.0 stand in
       the run record Release 1.0, section Figures, and in the integration
       notes, section Power and static drop, and the table of section
       Release 1.0 gives the worst of them.
