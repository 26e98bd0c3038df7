Release 1.4
===========

Release 1.4 puts four faults of release 1.2 right in one new layout of the
800 MHz grade: a finished result could wait without bound, the shift
constraints timed no hold from ``scan_en`` to the register port's scan flops,
``make verify`` timed release 1.0's RTL, and a change of the shift
constraints reran no layout stage. Both levels were laid out anew by ``make
r14`` with release 1.2's settings, signed off with the same limits, and then
built and judged once more by the release run.

The four faults
---------------

Results waiting without bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's result drain started the lowest-numbered ended query whenever it
was free. The drain is often the slower side, because it reads the queue
banks only in the cycles that merges leave free and sends at most one beat
every two cycles, so a higher slot waited for as long as its slice had
traffic. The fix (``eco/round_robin/rtl.patch``) gives every pick of this
kind a round-robin pointer that starts after the last one served: the drain,
the filter clear and the expansion request of ``slice_query_control``, the
marking pass of ``slice_queue_merger``, which also goes before the next batch
once it has waited through one, and the memory read of ``mz_cache_misses``.

The bench's new fairness check (``eco/round_robin/tb.patch``) counts, for
every query, the results of other slots of its slice that leave after the
last return that its search needs, and fails above 16. The case of the fault
runs as the second phase of the run ``+test=random +seed=11 +fairness``,
since sign-off allows a bench twelve runs (a thirteenth run of its own failed
the ``design`` check of run ``signoff-mazurka-1.4``). On
release 1.1's RTL it fails in that phase, in the sign-off's simulator:

::

    BENCH FAIL at 54254.4 ns: slot 6 took its last return in cycle 2208 of
    the fairness phase (27154 of the run), and 17 results of other slots of
    slice 0 have left since, above 16

Sign-off's ``faults`` check plants the same fault in release 1.4
(``eco/round_robin/faults/drain_lowest_first.patch``), and its bench failed
(run ``signoff-mazurka-1.4``).

On release 1.4's RTL it passes, and no query in any run is overtaken more
than 7 times. The workload run gives the figures of release 1.2 (0.853
distances a cycle, 0.764 without padding, merges of 35 cycles in sign-off's
bench), so neither the merge nor the throughput got worse.

Shift hold from ``scan_en`` to ``csr_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints/mazurka_shift.sdc`` gave ``scan_en`` an input delay against
``clk`` alone and cut hold from ``clk`` to ``csr_clk``, so its paths to the
125 ``csr_clk`` scan flops of chain 19 had no hold check. A second input
delay against ``csr_clk`` (2.0 ns, minimum 0 ps) now times them for setup and
hold, in sign-off and in every repair. ``scripts/scan_enable_paths.tcl``
(``make scan-enable``) reports the worst path of each clock at FF on the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Layout, constraints
     - Worst ``scan_en`` hold to a ``clk`` flop
     - Worst ``scan_en`` hold to a ``csr_clk`` flop
   * - release 1.2, as released
     - +32.4 ps
     - no path (the script fails: no min path)
   * - release 1.2, new shift constraints
     - +32.4 ps
     - +163.1 ps (``u_csr_bridge.cross_wdata[20]``)
   * - release 1.4
     - +86.7 ps
     - +106.7 ps (``u_csr_bridge.port_wdata[28]``)

The worst ``csr_clk`` path of release 1.4 at FF::

    Startpoint: scan_en (input port clocked by csr_clk)
    Endpoint: u_csr_bridge.port_wdata[28]$_DFF_P_
                          105.6  105.6   clock network delay (propagated)
                            0.0  105.6 v input external delay
         1    9.5   18.7    4.7  110.3 v scan_en (in)
         1    8.2   26.4   30.1  140.4 v rebuffer5764/Y (BUFx2_ASAP7_75t_R)
         1    9.9   32.3   30.4  170.7 v rebuffer4769/Y (BUFx2_ASAP7_75t_R)
         7   22.9   38.9   39.8  210.5 v rebuffer4771/Y (BUFx4_ASAP7_75t_R)
                  87.8   24.7  235.2 v u_csr_bridge.port_wdata[28]$_DFF_P_/SE
                          125.2  125.2   clock network delay (propagated)
                            8.0  133.2   clock uncertainty
                           -4.6  128.6   library hold time
                               106.7   slack (MET)

No hold cell was needed on these paths: the scan-enable tree already delays
them by about 100 ps.

``make verify`` on the release's sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget check, the RTL half of the four-state check and the BIST check's
RTL around the netlists read the project's ``design.json``, which names
release 1.0's frozen RTL. They now read the design description that
``VERIFY_DESIGN`` names, print it and its RTL root first, and fail if it names
a file outside that root. ``make signoff`` gives them release 1.4's patched
copy. On a copy with one more register on the cache's line bus the budget
check fails (9 cycles, above 8), and it passes on the unchanged copy. The
budget check and the RTL reset check still simulate RTL, not a netlist.

Shift constraints as stage inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout stage from ``scan_swap`` to ``final`` reads the level's shift
constraints, now by the name ``SHIFT_SDC_LEVEL`` that its stamp lists, so a
change of them reruns the stages that read them.

The layout
----------

``make r14`` builds both levels from ``make rr-sources`` (release 1.1's
sources with ``eco/round_robin``'s patches) with release 1.2's settings
(``flow/LEVEL/release-1.2.tcl``). Synthesis gives the slice 4,458.2 um2 of
cells against 4,367.2 um2 (+91.0 um2 for the round-robin picks) and the top
5,126.8 um2 against 5,008.7 um2, so its 54% starting utilization makes it
150.336 um wide (release 1.2: 149.040 um), and the slices stand 9.504 um in
from the die's ends. The top keeps release 1.2's die, region and pins, and
its LEF is the same file (SHA-256 ``54b48081...``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.2
     - Release 1.4
   * - Slice outline
     - 149.040 x 124.2 um
     - 150.336 x 124.2 um
   * - Setup at SS: slice, top, flat (``make flat``)
     - +126.1, +182.4, +143.5 ps
     - +106.4, +176.4, +92.2 ps
   * - Hold at FF: slice, top, flat
     - +11.1, +4.6, +5.0 ps
     - +8.2, +9.1, +9.1 ps
   * - Hold cells (hold census): slice, top
     - 805, 1,142
     - 1,243, 2,925
   * - Cell area: slice, top, whole design
     - 5,329.6, 6,666.1, 27,984.4 um2
     - 5,447.8, 6,895.6, 28,687.0 um2 (+2.5%)
   * - Power at peak load: slice, top with slices and SRAMs
     - 34.20, 186.84 mW
     - 34.25, 187.22 mW
   * - Worst drop at 1.25 times peak power (``make drop``)
     - 1.688% (``u_slice2``, VDD)
     - 1.629% (``u_slice0``, VDD)
   * - SLVT share (floorplan checks): slice, top
     - not recorded
     - 0.8%, 2.1%
   * - Throughput, merge cycles (bench)
     - 0.853, 35
     - 0.853, 35
   * - The top's LEF
     - SHA-256 ``54b48081...``
     - the same file


Hold cells rose at both levels. In the slice the tree came out with 21.9 ps
of skew where release 1.2's had 13.9 ps (15,421 um of wire against 15,520),
so the repair after the tree inserted 676 cells where release 1.2's inserted
351. The rise is on register-to-register ends (388 cells against 149) and
SRAM inputs (151 against 36). In the top the clock reaches the registers 35
ps later at FF (284.4 ps against 249.5 ps), so the chip's inputs, whose
minimum budget is 0 ps, need that much more delay: the memory inputs took
1,188 cells (583 in release 1.2) and the dot-product inputs 624 (352). No
later top run has come near release 1.2's 1,142 cells: the six top runs of
release 1.3, with the same hold repair, gave 3,327 to 4,651 (run record
Implementation of release 1.3). The slice's target of 550 stays missed
(``signoff/pending``), and the top's target of 3,000 is met with 75 cells to
spare.

Release run
-----------

Run ``release-1.4`` is ``scripts/release.sh 8 14`` on commit ``47c9a26``, in
a clean clone beside the locked specification with an empty build folder,
started at 09:23 UTC. ``signoff lock`` printed ``LOCK PASS``. In ``make
signoff``:

* ``reference``: release 1.2 rebuilt at commit ``7aa39da``, five files equal
  to ``runs/release-1.2.sha256`` (455 s).
* Both levels of release 1.4 laid out (184 s and 309 s), with the DEFs and
  netlists of run ``implement-1.4`` (``runs/release-1.4.sha256``), and the
  top's LEF equal to release 1.2's.
* ``signoff run signoff/search_slice_1.4.toml --release -j 7``: SIGNOFF PASS,
  29 checks, ``lock`` and ``record`` (19 of 19) passed (1,986 s).
* ``make handoff`` and ``make handoff-check`` passed (1,260 s and 1,142 s).
* ``signoff run signoff/mazurka_1.4.toml --release -j 8``: SIGNOFF PASS,
  32 checks (antenna and rebuilt not applicable), ``lock``, ``frozen``,
  ``levels``, ``goals``, ``faults`` (10 of 10) and ``record`` (20 of 20)
  passed, with 0 markers judged in 286 of the top's 1,428 DRC windows (6,527
  s).
* Flat timing, the floorplan checks, the drop, ``make verify`` on release
  1.4's sources and netlists, the counter clear's bench and the hold census
  passed, with the figures above.
* ``census`` failed, as listed: 2 of 3 targets met, the slice's hold cells
  1,243 against 550. Standard-cell area 28,686.95 um2 against 27,984.44
  (+2.5%), standard-cell power 30.200 mW against 29.838 (+1.2%), SRAMs 157.0
  mW (estimates).

The second draw of the top's DRC windows, with seed 14, was still running
when this record was written.

What was not checked
--------------------

* The second draw of the top's DRC windows, as above.
* A local run of the whole CI script: its layout steps passed one by one,
  and its bench, mutants and coverage are the sign-off checks named above.
* Crosstalk, and the SRAMs' power, which is estimated.

