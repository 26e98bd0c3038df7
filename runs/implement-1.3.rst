Implementation of release 1.3
=============================

Release 1.3 is the 900 MHz grade of release 1.1's function. Both levels are
built anew by ``make r13`` from the patched sources of release 1.1, with the
grade's functional constraints (1111 ps) and the settings of
``flow/LEVEL/release-1.3.tcl``, which start as release 1.2's. The top keeps
release 1.2's outline, pins and abstract. The figures here are the layout's
own, read from the flow's final report and its extraction: slack at SS and FF,
hold cells (cells named ``hold*`` in the final netlist), and the placed
standard-cell area without fill and taps. The tree stage and ECO columns
count the hold cells that each repair reported inserting. None of these runs is a sign-off;
the sign-off of the kept layout is reported at the end.

Before the first change
-----------------------

Release 1.2's layouts, timed at 1111 ps, missed setup only in the slice, and
only because of the port split (run record Timing of release 1.2 at 900 MHz):
-14.5 ps on the cache line stream's inputs with 800 ps budgets, +4.5 ps
with the grade's split. Flat timing passed at +4.5 ps (the merge loop), and
the top alone at +30.0 ps (the cache pipeline). So the first run changed
nothing but the clock and the split, and let the flow's repair take the
merge loop at the new period.

Slice
-----

Run slice a, the only slice run, built the slice with the grade's
constraints and release 1.2's settings. Synthesis at 1111 ps gave 4,374.0
um2 of cells (4,367.2 at 1250 ps). The routed slice closed with +59.5 ps of
setup at SS and +8.7 ps of hold at FF, with 613 hold cells (release 1.2: 805),
5,339.5 um2 of cells (5,329.6) and 85 SLVT cells (0.3%). Its worst path is
the merge loop, as in release 1.2. The SDC named the output ``line_free``
among the line stream's inputs, which sign-off's ``sdc`` check failed; the
fix names input ports only and left the layout as it was.

Top
---

The top's timing closed in every run: setup at SS between +108 and +139 ps,
hold at FF at least +5.5 ps, and the abstract equal to release 1.2's in each
(SHA-256 ``54b48081...``). Its hold cells did not come down to the target of
1,256. Each run below changed the hold repair alone, from the cause that the
run before it showed.

====  ===================================  ==========  ===========  ==========  ==========
Run   Hold repair                          Tree stage  ECO          Hold cells  Area (um2)
====  ===================================  ==========  ===========  ==========  ==========
a     Release 1.2's: after the tree to     2,285       1,170        3,455       not read
      +5 ps, then on the routes to +5 ps
b     On the routes alone, to +5 ps, with  12          3,914        4,003       6,841.6
      the kit's delay cells
c     After the tree to -15 ps, then on    1,296       2,845        4,145       6,818.8
      the routes with delay cells
d     As c, the routes without delay       1,296       3,351        4,651       6,915.7
      cells
e     After the tree to +15 ps, then on    2,333       1,120        3,476       6,834.5
      the routes to +5 ps
f     As e, the routes to +3 ps            2,333       971          3,327       6,821.8
====  ===================================  ==========  ===========  ==========  ==========

Release 1.2's top had 1,142 hold cells. What the runs showed:

* In run a, the hold census (``make r13 R13_GOALS=hold-census``) found the
  padding well past the need. The memory inputs kept +33.3 ps of hold after
  padding, where release 1.2 kept +8.3 ps, and the dot-product inputs +21.3
  ps against +12.4 ps. One such end, ``m_axi_rdata[145]`` into
  ``u_cache.u_misses.fill_data[145]``, had an HB3 and a BUFx4 (70 ps) where
  release 1.2 had one HB2 (36 ps) for the same -28 to -34 ps of need. At the
  tree stage the repair saw the worst input at -46 ps, 18 ps worse than the
  routed layout. Register to register ends rose from 85 to 1,002 cells,
  mostly in the router, whose shift registers behind a clock gate were
  clocked up to 16 ps apart at FF.
* A session with the fast corner alone repaired the tree stage with 2,209
  cells against 2,273 with both corners, so the two-corner session is not the
  cause.
* The repair on the extracted routes pads far more per end than the repair
  after the tree: 3.6 cells an end in run b, 7 in run c and 8 in run d. In
  run e it found 2 failing ends and inserted 1,120 cells, one or more on each
  end that the routes had left between 0 and its 5 ps margin.

Run f keeps run e's repair after the tree and lowers the ECO's margin.
Release 1.2's top read 2.0 ps less hold at sign-off than in the flow (+4.6
against +6.6 ps at FF).

Run f ended with 3,327 hold cells, the fewest of the six, and hold at FF of
+8.9 ps in the flow. Its census is that of run a with the ECO's share cut:
memory inputs 1,243 cells (+33.3 ps left), dot-product inputs 701 (+26.4
ps), register to register 980 and scan hops 228. It is the kept layout. The
target stays missed and listed in ``signoff/pending``
(release-1.3-hold-top). The cause of the padding after the tree, which
leaves the inputs 25 to 30 ps over their need where release 1.2's same
repair left them 8 ps over, was not found. The slice keeps 613 hold cells,
within its target of 886.

Kept layouts
------------

The kept layouts are slice a and top f, built by ``make r13`` with the
settings committed with this record. Their timing at 1111 ps by class, after
the changes, against run record Timing of release 1.2 at 900 MHz (make
classes on release 1.3's layouts, run ``timing-900-r13``):

====================================  ================  ================
Level, check                          Release 1.2       Release 1.3
====================================  ================  ================
Slice setup at SS                     +4.5              +59.5
Top setup at SS                       +30.0             +102.9
Flat setup at SS                      +4.5              +59.5
Slice hold at FF                      +11.1             +10.0
Top hold at FF                        +6.6              +11.4
Flat hold at FF                       +5.0              +8.2
Least flat slack through a slice pin  +144.7            +199.9
====================================  ================  ================

The merge loop still binds every level that holds it (+59.5 ps in each
slice), followed by the slice's port paths under the grade's budgets (+62.6
ps at the outputs, +62.9 ps at the inputs) and the clock-gate enables (+80.6
ps). At the top alone the host inputs (+102.9 ps), the memory inputs
(+109.0 ps) and the cache pipeline (+113.2 ps) come first. No end fails hold
at FF at any level, and flat timing (``make flat FLAT_ROOT=build/r13
FLAT_GRADE=900``) passes in both modes at SS and FF: setup +59.5 ps and
hold +19.6 ps at SS, hold +8.2 ps at FF in mode ``func``.

Sign-off of the kept layouts, outside a release run:

* ``signoff run signoff/search_slice_900.toml -j 6``: SIGNOFF PASS, 28
  checks (1,509 s). A second run with ``--record`` (SIGNOFF PASS) wrote the
  slice's rows of ``runs/signoff.csv``.
* ``signoff run signoff/mazurka_900.toml -j 8``: every check that it finished passed but ``levels``, ``power`` and ``ir``,
  which errored because the slice's report did not exist yet when the run
  read it (its rerun, ``signoff run signoff/search_slice_900.toml``, had
  emptied the folder). ``levels`` then failed on its own (``--only levels``),
  because the slice's report of that time said FAIL: it failed ``record``,
  since the slice's rows were written only afterwards. The slice's sign-off
  was run again (SIGNOFF PASS, 29 checks with ``record`` compared, 1,872 s),
  and ``--only levels`` of the top then passed. The whole run was still in
  its ``faults`` check when this record was written, and was stopped there.
* ``signoff run signoff/mazurka_900.toml --record --only
  bench,size,exceptions,slack,power,ir,routing -j 6``: all seven passed, and
  ``--record --only placement,constrained`` passed both (19 of 19 constrained items). Together they wrote the
  top's rows of ``runs/signoff.csv``.

Setup at SS is +64.7 ps in the slice and +107.9 ps in the top, and hold at
FF +9.5 and +4.7 ps (sign-off's extraction). Static drop at 1.25 times peak
power (``make drop`` with the grade's SRAM estimates) is at most 1.915% on
VDD and 1.771% on VSS, both within 3%:

=========  ======  ======
Placement  VDD     VSS
=========  ======  ======
u_slice0   1.694%  1.491%
u_slice1   1.645%  1.771%
u_slice2   1.915%  1.303%
u_slice3   1.549%  1.470%
=========  ======  ======

``make verify BUILD=build/r13`` passed: the cache hit (8 cycles), the
longest merge (36 cycles) and the RTL half of the four-state reset check on
release 1.0's RTL, and the netlist half of the reset check, BIST of all 22
SRAMs and scan shift on the final netlists. So did ``make verify-counter-clear`` on the top's final
netlist. Area, power and hold cells against release 1.2 (sign-off's power at
peak load, the census of ``scripts/breakdown.py``) are in the README and in
the table below.

Power at peak load by group, whole design (four slices and the top), from
``scripts/breakdown.py`` on the sign-off power runs of slice a
(``--record`` run) and top f (the ``--record --only`` runs), against release
1.2's census at 800 MHz:

==============================  ================  ================
Group (mW)                      Release 1.2       Release 1.3
==============================  ================  ================
Registers                       12.555            12.706
Clock tree                      7.382             8.364
Combinational logic             4.872             4.118
Repair buffers                  2.682             3.052
Clock gates                     2.045             1.986
Hold cells                      0.298             0.534
Standard cells in all           29.838            30.763
SRAMs (estimates)               156.998           176.083
==============================  ================  ================

Leakage is in these groups. Sign-off gives it on its own line as 0.52 mW in
each slice and 0.80 mW in the top at 900 MHz, 2.90 mW in all. Release 1.2's
record did not keep it, so it has no figure to compare with. ``make
census-1.3`` now judges release 1.3's targets (area at most 5% above, hold
cells at most 886 and 1,256, power with no bound): area and the slice's hold
cells pass, and the top's hold cells fail.
