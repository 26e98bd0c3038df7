Mazurka-GSS plan
================

Mazurka-GSS is the graph-search scheduler of one vector-search engine. It
runs a best-first walk of a proximity graph for 32 queries at once, eight in
each of four identical search slices, and keeps the dot-product array beside
it busy with batches of eight neighbor IDs. The engine is built in ASAP7 at
800 MHz as the top level ``mazurka`` with four placements of one hardened
partition, ``search_slice`` (instances ``u_slice0`` to ``u_slice3``, west to
east). This page is the specification of the design as a whole, with its
floorplan and clocking. What is seen at the ports and registers is specified
in the interface specification, and this page does not repeat it.

Most sizes below are derived from first estimates of cell count and cell
area, and are marked as estimates. The measured figures will be added from
the runs that make them.

Targets
-------

These are the specification's targets. The sign-off configurations
``mazurka`` and ``search_slice`` hold the timing, power and cell limits, and
the project's own checks in section Verification hold the rest.

==============================  ===============================================
Target                          Value
==============================  ===============================================
Core clock ``clk``              1.25 ns (800 MHz) at SS, 0.63 V, 100 C
Register clock ``csr_clk``      10 ns, asynchronous to ``clk``
Clock uncertainty               40 ps setup, 8 ps hold
Timing                          setup at SS with 5% OCV, hold at SS and FF, in
                                modes ``func`` and ``shift``
SLVT cells                      at most 28% of cells, LVT unrestricted
Static IR drop                  3% per rail at 1.25 times peak power, for the
                                top and each slice placement
Slice starting utilization      54%
Channels between slices         at most 12 um
Cache hit without contention    at most 8 cycles
Merge of one batch              at most 40 cycles
Sustained throughput            at least 0.8 distances a cycle
                                (``bench_distances_per_cycle``)
==============================  ===============================================

Operation
---------

You start a query with a command that names a free slot (0 to 31), an entry
node, the search-list length L, the result count K and a hop limit. Slot s
belongs to slice s/8. The slice asks for the distance of the entry node and
then repeats one expansion at a time. It picks the best unexpanded candidate
among the first L entries of the queue of the query, gets the neighbor list
of that node from the shared cache, drops the IDs that the visited filter has
seen, sends the rest as batches of eight to the dot-product array, and merges
each returned batch into the queue. The query ends when no unexpanded
candidate is left or the hop limit is reached, and its first K entries leave
as the result.

Only one expansion of a query is in flight. The pick waits until every batch
of the current expansion has been merged, and the merge that takes the last
batch marks the next pick as expanded in the row that it writes. An
expansion that leaves no unvisited neighbor runs a marking pass instead,
which rewrites the queue as a merge does and marks the next pick, but takes
no batch. Because the queue keeps the best 64 distinct entries in (distance,
ID) order and the filter is updated in neighbor-list order, the result does
not depend on the order or latency of the returns, and the reference model
predicts it exactly.

Units
-----

The shared top holds about 16,000 cells (estimate).

=====================  ========================================================
Unit                   Function
=====================  ========================================================
Query port             Checks commands on ``qcmd_*``, answers rejected ones at
                       once, passes the rest to their slices, and forms the
                       64-bit result beats on ``qres_*`` from the result words
                       of the slices
Request coalescer      Takes expansion requests from the four slices, holds a
                       request for a node whose read is in flight until the
                       fill ends, and issues cache lookups
Neighbor-list cache    128 direct-mapped lines, with tag and data read in the
                       same cycle. A miss writes the tag invalid, issues an
                       AXI read, fills the line, writes the tag valid after
                       the last beat with an OKAY response, and replays the
                       lookup
Batch issuer           Collects the unvisited IDs of the slices into batches
                       of eight, writes them into the ID-table row of the tag,
                       and sends ``dreq_*``
Return router          Takes ``dret_*``, reads the IDs of the tag from the ID
                       table and sends the batch to its slice at one entry a
                       cycle. ``dret_ready`` comes from a register, and a skid
                       register holds one return whose slice has no free
                       return buffer
Register block         The ``csr_*`` port and its registers in the
                       ``csr_clk`` domain, and the handshake into ``clk``
Memory BIST control    Starts the march engines of the six top memories and
                       of each slice, and collects pass and fail
=====================  ========================================================

Each slice holds about 26,000 cells (estimate).

=====================  ========================================================
Unit                   Function
=====================  ========================================================
Query control          State of the eight queries of the slice: phase, hops,
                       L, K, queue length, bank select, batches outstanding
Line buffer            The 32 IDs of the neighbor list being filtered, filled
                       at four IDs a cycle and freed by ``line_free``
Visited filter         Hashes each ID to a bank, a set and a 16-bit tag, reads
                       the row of the set and, for a new ID, writes it back
                       with the tag inserted. The two single-port banks give
                       about one ID a cycle. A set written in the last two
                       cycles is taken from a bypass
Batch packer           Packs unvisited IDs into batches of eight, and holds
                       the rest of one expansion (up to 16 IDs) while its
                       query has two batches in flight
Return buffer          ``RETURN_BATCHES`` batches of eight {ID, distance}
Batch sorter           Sorts a batch of eight by (distance, ID) in a pipelined
                       network
Queue merger           Merges a sorted batch into the queue at two entries a
                       cycle, drops duplicate IDs, keeps 64, and marks the
                       next pick
Result drain           Reads the first K entries of a finished query and sends
                       them as result words
Slice BIST             March test of the four memories of the slice
=====================  ========================================================

``RETURN_BATCHES`` may be 1 to 4. It is chosen after the first synthesis,
within that range, for the planned slice size and only among values at which
the sustained workload measures at least 0.8 distances a cycle. It is set to
1. The slice then had 31,240 cells at first synthesis, against 32,526 at 2,
and the workload measured 0.811 distances a cycle (runs ``place-6cd2f0a`` and
``bench-6cd2f0a``). A return credit sent back two cycles sooner then raised
the rate to 0.853. The slice is 20% above its estimate of 26,000 cells and
the top, at 34,481 cells, is more than twice its estimate of 16,000, so the
design totals 159,441 cells against the planned 120,000. Most of the excess
is registers kept under their own names: 8,639 in each slice and 10,277 in
the top, where the corridor stages and the request tables of the cache hold
most of them.

Memories
--------

All 22 memories are single-port kit macros behind wrapper modules, which also
hold the BIST multiplexers. The project has its own simulation models of
fakeram7_128x64 and fakeram7_64x256, for which the kit ships none.

====================  ===============  =========  ==================================
Memory                Macro            Count      Rows and fields
====================  ===============  =========  ==================================
Queue banks A and B   fakeram_256x128  2 a slice  32 rows a query, two entries of
                                                  64 bits a row {expanded,
                                                  distance[30:0], ID[31:0]}
Filter banks 0 and 1  fakeram_256x128  2 a slice  32 rows a query in each bank,
                                                  one row a set, eight 16-bit
                                                  tags a row (way 0 in bits 15:0)
Cache data            fakeram_256x128  4          line i in rows 2i and 2i+1 of
                                                  each macro, four IDs a row
Cache tag             fakeram7_128x64  1          one row a line: valid and node
                                                  ID bits 31:7
ID table              fakeram7_64x256  1          the eight IDs sent under a
                                                  distance tag {slot, batch},
                                                  one row a tag
====================  ===============  =========  ==================================

The row of query q in a slice memory is 32q plus the row within the query. A
merge reads one queue bank and writes the other, and the banks swap roles on
each merge. At query start the slice clears the 32 rows of the query in both
filter banks, which takes 32 cycles with the banks written side by side. A tag
of 0 marks an empty way. The tag function replaces a hashed tag of 0 by 1, and
a cleared way then matches no ID. The cache tags are all cleared after each
core reset, each BIST run and each accepted base write, with ``qcmd_ready``
low, which takes about 130 cycles.

Cycle budgets
-------------

Cache hit
~~~~~~~~~

A cache hit without contention must take at most 8 cycles, counted from the
expansion request at the output register of the slice to the first four
neighbor IDs in its line buffer. The design takes exactly 8 cycles, because
the data macro is read after the tag compare, so that only the hit way's line
is read.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
1      Corridor register beside the slice (request out)
2      Request table of the coalescer
3      Pick and tag read
4      Tag compare (hit)
5      Data read of the hit line
6      Line register of the side's line bus
7      Corridor register beside the slice (line in)
8      Beat registers of the line buffer in the slice
=====  ==================================================================

The corridor stages are the same for all four slices, so the latency is the
same at every placement. The line then streams at four IDs a cycle, one
macro row a cycle, and the coalescer sends a line to a slice only while that
slice has a free line buffer. An RTL assertion bounds the cache's own part
(cycles 2 to 6) at 5 cycles, and the bench measures the whole count from the
slice's request register to the line buffer on every hit without contention.

Merge
~~~~~

The merge is the limit on throughput. It reads up to 32 rows of the current
queue bank and writes up to 32 rows of the other. The compare-and-advance step
is a single-cycle loop that takes the two smallest of the two queue heads and
the two batch heads and advances both pointers. To keep that loop in one
cycle, the sorted batch is held in a shift register, so that its heads are at
fixed positions, and the compares for each possible advance are made in
parallel. Writing 32 rows at one row a cycle takes 32 cycles, and the read
latency of the macro, the pipeline fill and the drain take 4 more. A merge
therefore takes at most 36 cycles against the 40 of the specification. This
holds only if a step that drops a duplicate ID still writes two entries. An
RTL assertion checks the 36 cycles, and the bench prints the longest merge
counted by the register block as ``FIGURE merge_cycles``.

Merges of one slice never overlap. The result drain and the marking passes use
the same banks, and the 4 cycles left in each 40 serve them on average.

Throughput
~~~~~~~~~~

Four slices merge at most eight distances every 36 cycles, which is 0.89
distances a cycle. The specification asks for 0.8, so 10% of the merger time
is left for result drains, marking passes and returns that wait behind a full
slice.

The figure counts every distance accepted on ``dret_*``, padding included,
over a window in which all 32 queries are active. It holds under these
conditions of the sustained workload:

* the graph is large enough that most neighbors are new to their query
  (with random lists, 400 nodes give about 0.67)
* the memory network answers within 100 cycles, out of order
* the dot-product array presents each return within 64 cycles of its
  request, out of order, and sends the returns that ``dret_ready`` holds
  back in the order they became due
* ``RETURN_BATCHES`` is at its chosen value

The conditions follow from the merge time. A slice keeps its merger busy only
if each of its eight queries comes back with a batch within 8 x 36 = 288
cycles. An expansion that yields one batch after a cache miss takes longer
than that once the memory latency passes about 250 cycles. The bench prints
the figure as ``FIGURE distances_per_cycle``, which the limits hold to at
least 0.8 as ``bench_distances_per_cycle``. It also prints the rate without
padding, which is not a target.

Buses between the top and the slices
------------------------------------

The buses are sized to their rates, not to their payloads. The line, return
and command buses are shared by the two slices of one side, with one valid
bit a slice. The widths follow the slice ports of the interface
specification.

=====================  ==============================================  ==========  =====
Bus                    Payload a cycle                                 Serves      Wires
=====================  ==============================================  ==========  =====
Neighbor line          four IDs (128 bits), slice mask, query, error   two slices    134
Returns                one {ID, distance}, slice, query, batch, last   two slices     71
Commands               entry, L, K, hop limit, query, slice            two slices     59
Expansion requests     node ID, query                                  one slice      36
Unvisited IDs          one ID, query, batch, last                      one slice      38
Results                one 32-bit word, query, last                    one slice      37
Credits                line free, return free, batch sent, word taken  one slice       4
BIST and statistics    start, done, four fail bits, merge pulse,       one slice      15
                       longest merge
Reset and scan enable  ``rst_n``, ``scan_en``                          one slice       2
=====================  ==============================================  ==========  =====

A line of 32 IDs takes eight cycles of its bus and about 32 cycles of the
filter of a slice. Two slices then keep their line bus busy at most half the
time. A returned batch takes eight cycles, and a slice merges at most one
batch in 36 cycles. Two slices then use at most 16 of each 36 cycles of their
return bus. The unvisited IDs leave at the filter rate of about one a cycle. A
side carries 264 shared wires and 132 wires for each of its slices. The scan
chains of a slice (eight wires) run to the west edge and not to the top
region.

Every slice port is registered inside the slice next to its pin. The top
registers each bus to and from a slice in the corridor beside that slice, and
the reset to each slice passes through such a register too. The port budgets
of the slice give the top 0.8 ns of each cycle on either side of a slice pin.

Floorplan
---------

The die is a 5:1 rectangle. From west to east stand ``u_slice0``,
``u_slice1``, the region of the shared top, ``u_slice2`` and ``u_slice3``,
with a corridor of the top along the whole north edge and another along the
whole south edge. The east slices are mirrored about the vertical axis, so
that the same slice edge faces the top region. The outline was fixed at RTL
freeze, commit ``09b6891``: the die is 831.6 x 166.32 um (138,312 um2), and
the slice 155.088 x 124.2 um at a starting utilization of 53.9%. The sizes
below are the first estimates, each followed by what was measured.

Slice
~~~~~

The four macros of a slice take 4 x 16.72 x 84.0 = 5,618 um2. At an average of
0.137 um2 a cell (a fifth of the cells scan flops of 0.36 um2, the rest about
0.08 um2), 26,000 cells take 3,562 um2. At the starting utilization of 54%
(cells and macros over the core) the slice needs 9,180 / 0.54 = 17,000 um2.
All pins of the macro lie on one long edge, on M4. The macros stand upright,
84 um high, in two facing pairs with their pin edges toward the logic between
them. Rows of 15 um above and below the macros hold the port registers and the
routes between the two logic columns. The slice is then 114 um high and
17,000 / 114 = 149 um wide. The floorplan script snaps the height down to a
whole number of strap pitches of the slice grid (113.4 um at 5.4 um), so that
every placement sees the same grid, and widens the slice to match.

At the first placement the slice needed more width than this estimate, and
at 113.4 um it came out 170.6 um wide, which made the die so long that the
5:1 outline needed corridors of 32.7 um. The slice height is therefore 124.2
um (23 strap pitches: the 84 um macros with rows of about 20 um above and
below), and the slice is 155.952 x 124.2 um at a starting utilization of
53.9% (run ``place-6cd2f0a``).

In the frame of an unmirrored slice, the queue banks stand in the west pair
and the filter banks in the east pair, nearer the pins. The slice routes signals up to M6. Its pins are on M5, in
the half of its north and south edges nearest the top region. The north edge
takes the buses of the cache side and the south edge those of the
dot-product side.

==========  ==============================================================
Edge        Slice ports
==========  ==============================================================
North       ``cmd_*``, ``req_*``, ``line_*``
South       ``ids_*``, ``ret_*``, ``res_*``, ``bist_*``, ``stat_*``,
            ``scan_*``, ``clk``, ``rst_n``
==========  ==============================================================

Top region
~~~~~~~~~~

The top region holds the four cache data macros in two facing pairs, the tag
macro beside the coalescer and the ID table near the south edge, next to the
``dreq_*`` and ``dret_*`` pins. Its macros take 5,618 + 361 + 1,556 = 7,535
um2. About 2,000 cells of the top stand in the corridors (the corridor
registers and repeaters), which leaves about 14,000 cells (1,918 um2) in the
region. At 54% it needs 17,500 um2, which is about 153 um wide at the slice
height of 114 um.

Corridors
~~~~~~~~~

ASAP7 runs M7 north to south, and the top may not route signals on M8. So the
top cannot carry an east-west bus over a slice, and all east-west buses run in
a corridor on the horizontal layers M2, M4 and M6. The busiest section lies
between ``u_slice1`` and the top region.

=========================================================================  =====
Wires west of the top region                                               Count
=========================================================================  =====
Shared buses of the west side                                                264
Own buses of ``u_slice0`` and ``u_slice1``                                   264
West-edge ports that reach the top region (``qcmd_*``, ``qres_*``,           234
``csr_*`` with its clock and reset, ``scan_en`` and 24 scan bits)
Total in both corridors                                                      762
=========================================================================  =====

The slice pins put 267 of the slice and shared wires in the north corridor and
261 in the south one, and the west-edge ports are divided between the two, so
each corridor carries about 381. A corridor must use no more than 60% of its
M4 and M6 tracks. The M2 tracks are left to the cells in the corridor. With
the kit track pitches of 0.048 um on M4 and 0.064 um on M6, a corridor of
height h has h / 0.048 + h / 0.064 tracks, or 36.5 tracks a micron. The 381
wires need 381 / 0.6 = 635 tracks, or 17.4 um. The corridors are 20 um high,
which gives 416 + 312 = 728 tracks at 52% use and leaves room for the count to
grow while the RTL is written. The floorplan script measures the track use of
each corridor.

Outline
~~~~~~~

The die height is 20 + 114 + 20 = 154 um. Four slices and the top region
take 4 x 149 + 153 = 749 um. A channel of 10.5 um between ``u_slice0`` and
``u_slice1`` and another between ``u_slice2`` and ``u_slice3`` carry power
and the north-south routes of the top, within the 12 um limit. The die is
then 770 by 154 um, 5.0 to 1.

With the slice of 155.088 x 124.2 um of the frozen RTL, the floorplan script
derives a die of 831.6 x 166.32 um (5.0 to 1, 138,312 um2), with corridors of
21.06 um, channels of 9.94 um and a top region 191.2 um wide (floorplan of
commit ``f695313``).
The table below keeps the first estimate; the script places every region
from the slice size and the settings, not from this table.

=========================  ===============  ============
Region                     x (um)           y (um)
=========================  ===============  ============
South corridor             0 to 770         0 to 20
``u_slice0``               0 to 149         20 to 134
Channel                    149 to 159.5     20 to 134
``u_slice1``               159.5 to 308.5   20 to 134
Top region                 308.5 to 461.5   20 to 134
``u_slice2`` (mirrored)    461.5 to 610.5   20 to 134
Channel                    610.5 to 621     20 to 134
``u_slice3`` (mirrored)    621 to 770       20 to 134
North corridor             0 to 770         134 to 154
=========================  ===============  ============

The top routes signals up to M7. Over the slices its M7 holds only the
supply via stacks and north-south crossings. The cache read data and the
distance returns to the outer slices run in the corridors, so the via stacks
from M8 down to the slice grids cut through no bus.

Pin edges
~~~~~~~~~

==========================================  ==========================  ======
Edge                                        Ports                       Layers
==========================================  ==========================  ======
South, over the top region, facing the      ``dreq_*``, ``dret_*``,     M5
dot-product array                           ``clk``, ``rst_n``
North, over the top region, facing the      ``m_axi_*``                 M5
memory network
West, in the corridors                      ``qcmd_*``, ``qres_*``,     M4, M6
                                            ``csr_*``, ``csr_clk``,
                                            ``csr_rst_n``, ``scan_*``
==========================================  ==========================  ======

Clocks and resets
-----------------

``clk`` runs all units but the register block, which runs on ``csr_clk``.

=============  =========  ===============================  ===============
Clock          Mode       Period                           Reset
=============  =========  ===============================  ===============
``clk``        ``func``   1.25 ns                          ``rst_n``
``csr_clk``    ``func``   10 ns, asynchronous to ``clk``   ``csr_rst_n``
every clock    ``shift``  10 ns                            held inactive
=============  =========  ===============================  ===============

The slice clock tree is built to a target insertion delay. The design review
(item R11) estimated 150 ps at FF and 300 ps at SS for a tree of four to five
buffer levels. The measured delay will be stated in the timing views of the
slice, one a corner. The top tree reaches the clock pin of each slice earlier
by that delay, so that the corridor registers and the port registers of the
slice see the same clock edge. If the top clocked the slice pin like one of
its own registers, each path from a corridor register into a slice would miss
hold by about the insertion delay at FF. The flat timing script checks these
paths at SS and FF.

Each reset input is asynchronous at its pin and goes only to a two-flop
synchronizer in its own domain. Every other register has a synchronous reset
from that synchronizer, because the kit scan flops have no asynchronous reset.
The slices take the synchronized core reset from the top through their
corridor registers. Each slice therefore leaves reset a few cycles after the
top. Nothing reaches a slice in those cycles, because commands wait for the
tag clearing and all other transfers to a slice answer a request of that
slice.

A register access crosses into ``clk`` by a four-phase request and
acknowledge handshake with two-flop synchronizers, and its address and data
are held stable while the request is up. The core-side acknowledge and
read-data registers of the crossing are reset only by the register-port
reset, synchronized into ``clk``. The core serves a request only while it is
out of reset and its acknowledge is low. A core reset therefore cannot cut an
acknowledge short or repeat a write, and a register-port reset returns the
handshake to idle. What each reset does at the ports is specified in the
interface specification, section Resets.

Clock gates are the kit ICG cells behind a wrapper, with the test enable
driven by ``scan_en``. There is no separate test-mode input.

Scan
----

Full scan uses the kit scan flop, swapped in after the floorplan and
stitched by location after global placement. ``scan_en`` is high during
shift.

====================================  ===============================  ===========
Bits of ``scan_in`` and ``scan_out``  Chains                           Clock
====================================  ===============================  ===========
4s to 4s+3                            four chains of slice s (0 to 3)  ``clk``
16 to 18                              three chains of the top          ``clk``
19                                    one chain of the top             ``csr_clk``
====================================  ===============================  ===========

No chain ends on the first stage of a synchronizer, and no chain mixes clocks.
The kit scan flop has only an inverted output, so a chain can invert its data.

The chains of a slice run to the west edge, which is about 720 um of corridor
from ``u_slice3``, and a port of the top has 0.68 ns of each cycle outside the
block in mode ``func``. Each slice chain therefore passes two plain ``clk``
registers between its ``scan_in`` bit and the slice, and two more between the
slice and its ``scan_out`` bit, at every slice alike. These registers
(instances ``u_scan_pipe_in`` and ``u_scan_pipe_out``) have no reset, are not
swapped for scan flops and join no chain of the top, and placement spreads
them along the corridor. A slice chain is then four bits longer at the top's
pins than inside the slice.

Memory BIST
-----------

Memory BIST runs a March C- test (ten operations a row) on all 22 memories at
once. A run takes about 10 x 256 = 2,560 cycles, set by the 256-row macros. It
is started and read over the register port. Afterwards the cache tags and
all query state are cleared, and ``qcmd_ready`` stays low from the start
until that clearing ends. The conditions of a start, the memory numbers and
the registers are given in the interface specification, section Register port.

Power grid
----------

Supply enters from the 50 um bump array of the package. Each bump column
carries one net, and the columns alternate VDD and VSS. On the first outline
the array has 15 columns of three bumps. M9 straps run north to south under
each bump column and take its bumps. M8 straps run east to west at the same
pitch and offset as the M6 straps of the slice (5.4 um in the first slice
grid), so that each via stack from M8 to a slice goes straight down through
M7. Because the slices stand at one height and are mirrored only about the
vertical axis, one slice grid fits all four placements. The slice grid ends on
its M6 straps. The bump map is a file of the project, written by the grid
scripts, and the sign-off configuration of the top takes its feed points from
it, within the footprint of each bump.

On the frozen outline the array has 16 columns of three bumps, so each
rail's columns stand 100 um apart and M8 carries the supply up to 50 um
sideways. With M8 straps as wide as the slice's M6 straps (0.288 um) the top
dropped 2.59% on VDD and 2.78% on VSS. The M8 straps are now 1.6 um wide at
the same pitch, and each bump column has four M9 straps of 2 um across its
footprint, which brought the top's drop to 1.31% and 0.97% (run
``ir-f695313``). The wide M8 straps cannot both lie over the slice's M6
straps, which stand 0.384 um apart. Each M8 VSS strap lies over a slice VSS
strap, and each VDD via stack steps 1.37 um along M7 to the slice's VDD
strap. The floorplan check allows a step of at most 1.5 um.

Static drop scales with current, so the limit of 3% at 1.25 times peak power
is 3 / 1.25 = 2.4% at peak power. It is shared between the levels, because
their drops add.

==========================================  ===================
Level                                       Drop at peak power
==========================================  ===================
Top, at the supply pins of each slice       1.8%
Slice, its own drop                         0.6%
Each slice placement, the sum               2.4%
==========================================  ===================

A project script forms the figure of each of the four placements from the
drop of the top at the supply pins of that slice and the drop of the slice
itself. Peak power is that of the busiest window of the sustained workload,
with all four slices merging.

SRAM power is estimated at 5 mW for each fakeram_256x128, 4 mW for the
fakeram7_64x256 and 2 mW for the fakeram7_128x64, 106 mW for the 22 macros.
Sign-off adds these estimates to the Liberty power of each macro (about 2.3 mW
when it is clocked in each cycle). SRAM power, and the drop with it, is then
counted on the high side. The IR figures therefore rest on estimated SRAM
power and are marked as estimates.

Verification
------------

The interface specification and a reference model come before the RTL. The
model predicts each result from a synthetic graph and distance function that
the bench also implements. The self-checking top-level testbench is written
from the specification by an engineer other than the RTL author. It drives
``qcmd_*`` and the register port, acts as the memory network and the
dot-product array with random latency and out-of-order returns, and compares
each result with the model. The slice is tested where it stands, by this
bench. Each run is selected by its name (``+test=NAME``), and these are the
cases that each run must contain.

=========================  ====================================================
Run                        Cases
=========================  ====================================================
``workload``               32 active queries under the throughput conditions,
                           giving the throughput figure and the activity for
                           power, with K = 64 results drained while other
                           queries merge
``core_reset``             Core reset alone in mid-traffic with an access in
                           the first cycle after it, and a core reset between
                           the two beats of a fill followed by a hit on that
                           line
``register_reset``         Register-port reset alone in mid-traffic, with an
                           access in the first cycle after it
``register_phases``        Core reset at each phase of a register read and
                           write, checking the data read and the number of
                           writes
``backpressure``           Back-pressure on every valid and ready port, and
                           returns crowded onto one slice
``cache``                  Conflicts on one cache index, one node coalesced for
                           queries on several slices, base writes refused and
                           taken, and a rewrite of the same base after the
                           graph changes in memory
``filter``                 32 new IDs in one filter set, duplicate and aliased
                           IDs, IDs whose hashed tag is 0, an expansion with no
                           unvisited neighbor, hop limit 0, and reused slots
``errors``                 AXI error responses, rejected commands, results
                           shorter than K, and run enable off in traffic
``bist``                   BIST start refused with run enable on, a BIST run
                           with a command held during it, and queries after
                           it, on the RTL and on the final netlist
``bist`` (with faults)     The same run with a stuck bit in the model of the
                           cache tag macro and another in queue bank B of
                           ``u_slice1`` (``+tag_fault +queue_fault``), which
                           ``BIST_FAIL`` must report as bits 20 and 5 alone
``random``                 Random traffic with moderate back-pressure
=========================  ====================================================

Assertions in the RTL check the merge of 36 cycles, the cache's own 5
cycles of a hit without contention, one expansion in flight and at most two batches
outstanding for each query, and that no line or return is sent to a slice
without a free buffer.

The miss, fill and coalescing protocol of the cache, and the lookup pipeline
that reads the tags and writes them later, are model-checked in Murphi before
their RTL is written. The message model has two slices and two nodes on one
cache index, and a message that a state does not expect is an error. The
cycle model follows the lookup pipeline cycle by cycle, with its tables and
only the stalls and bypasses stated on this page. Both check ownership, data,
order and deadlock, and each counterexample becomes a bench test. They run by
``make model``, outside CI. Both models are kept small, and they leave out
the following:

* a line has two beats instead of eight
* only one core reset is taken, because further resets would answer every
  lookup and hide a hang from the deadlock check
* in the message model only one read can be outstanding for an index, so
  beats of two reads never interleave there (the cycle model has two indexes
  for that)
* the cycle model has two slices of one line bus with one query each, so the
  second bus and the conflicts on its data macros are not modelled

The project's own checks are a scan shift simulation through all chains, a
short four-state simulation in which no control output is unknown after
reset, flat timing across both levels at SS and FF, and checks of
utilization, channel width, corridor track use, SLVT share and the drop of
each placement.
