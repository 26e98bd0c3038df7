Hold cells and scan enable
==========================

The layouts of commit ``bc1145a`` carried 9,265 hold cells in the top and
1,924 in the slice, about 18% and 5% of their placed cells. Their constraints
also held ``scan_en`` at a constant in both modes, so its own transitions and
its buffer tree were timed nowhere. This record gives the diagnosis of both,
the changes of commit ``c1c4de5`` and the layouts that they gave.

Census of the hold cells
------------------------

``make hold-census`` runs ``scripts/hold_census.tcl`` on each level's final
netlist and parasitics at FF, which sets hold. It walks the worst hold path of
every end with less than 150 ps of slack, counts the hold cells on it and the
delay that they add, and sorts the ends by the kind of start and end. The
column "unpadded" is the worst slack less the delay of the hold cells on the
path, which stands in for the slack before repair. "Clock spread" is the
clock arrival of the padded ends' registers against the mean of all
registers. The columns before the arrow are the layout of ``bc1145a``, those
after it the layout of ``c1c4de5`` (functional mode at FF, shift mode gives
the same cells).

.. list-table:: Top level
   :header-rows: 1

   * - Path class
     - Cells
     - Padded ends
     - Unpadded (ps)
     - Cells
     - Padded ends
     - Unpadded (ps)
     - Clock spread (ps)
   * - register to register SI (scan hops)
     - 3,439
     - 2,771
     - -20.1
     - 303
     - 208
     - -22.8
     - -8 to +14
   * - input (memory) to register
     - 2,055
     - 526
     - -39.7
     - 1,765
     - 537
     - -34.5
     - -6 to +3
   * - input (dot-product) to register
     - 1,173
     - 256
     - -32.8
     - 925
     - 256
     - -39.2
     - -6 to +14
   * - input (host) to register
     - 416
     - 61
     - -43.5
     - 277
     - 61
     - -33.5
     - -1 to +7
   * - input (scan, reset) to register
     - 77
     - 12
     - -40.5
     - 74
     - 19
     - -30.0
     - -5 to +11
   * - register to SRAM input
     - 611
     - 524
     - -10.8
     - 1,272
     - 729
     - -20.4
     - -1 to +21
   * - register to register D
     - 1,285
     - 805
     - -10.2
     - 1,253
     - 622
     - -18.2
     - -5 to +14
   * - slice output to register
     - 155
     - 47
     - +11.5
     - 159
     - 54
     - +19.2
     - -2 to +13
   * - register to slice input, to outputs, to clock gates
     - 14
     - 14
     - +54.3
     - 0
     - 0
     -
     -
   * - Total (on worst paths / in the netlist)
     - 9,225 / 9,265
     -
     -
     - 6,028 / 6,046
     -
     -
     -

.. list-table:: Slice
   :header-rows: 1

   * - Path class
     - Cells
     - Padded ends
     - Unpadded (ps)
     - Cells
     - Padded ends
     - Unpadded (ps)
     - Clock spread (ps)
   * - register to register SI (scan hops)
     - 918
     - 911
     - -10.8
     - 94
     - 86
     - +3.1
     - -4 to +5
   * - input (slice pins) to register
     - 640
     - 1,165
     - -28.3
     - 523
     - 1,162
     - -26.2
     - -9 to +4
   * - register to SRAM input
     - 152
     - 220
     - +1.6
     - 216
     - 297
     - -5.6
     - -2 to +3
   * - register to register D
     - 200
     - 203
     - +6.3
     - 261
     - 269
     - +10.9
     - 0 to +5
   * - inputs (scan, reset) to register
     - 8
     - 4
     - -23.5
     - 5
     - 4
     - -23.5
     - -2 to +1
   * - Total (on worst paths / in the netlist)
     - 1,918 / 1,924
     -
     -
     - 1,099 / 1,099
     -
     -
     -

Causes
------

Scan hops were the largest class: 3,439 of the top's cells and 918 of the
slice's. The chains are stitched by location after global placement, before
the tree exists, and the tree builder's clusters do not follow the chain
order. A hop therefore often joins two flops on leaves that split near the
root. In the top, ``u_regs.hits[11]`` and ``u_regs.axi_errors[11]`` sit side
by side but split at the first level of the tree, so their hop carried 22 ps
of skew, and each branch kept its own derate because the branches share
almost nothing. The clock tree stage now orders each chain by clock leaf
after the tree is built: flops of one leaf follow each other, the leaves in
the order in which the chain first reached them, with the chain's first and
last flop kept. In the top 5,659 scan pins moved, and the scan hops fell to
303 cells.

The inputs are the largest class left: 2,967 cells in the top and 523 in the
slice, one to four cells on every input path. A port budget counts from the
clock pin of the register nearest the mean clock arrival. At hold the timer
takes that reference early (derate 0.95) and the capturing register late
(1.05), and the two clock paths earn no reconvergence credit. At FF, with
262 ps of mean arrival, that alone is about 26 ps, on top of 8 ps of
uncertainty, about 8 ps of hold time and the 5 ps margin, against an input
buffer of about 13 ps. The budgets' 0 ps minimum is the specification's, and
the port registers must stay within 30 ps of the mean, so these cells stay.
A shorter tree would shrink them, but the top's tree is as long as the
slices' insertion delay (about 226 ps inside each slice) requires.

The SRAM inputs doubled, from 611 to 1,272 cells in the top. Each SRAM clock
pin hangs on a buffer of its own beside a leaf, and in the new tree the padded
ends' SRAMs are clocked up to 21 ps after the mean. This varies with each tree
and was not changed.

Two settings took the rest. The layout barred the kit's delay cells
(``HB*xp67``) with the pattern that keeps weak drives out of the logic, so
hold repair padded with the smallest buffers, three or four of them where one
delay cell serves. Hold repair now frees the RVT delay cells for its own
call only. The layout stages also aimed 10 ps past the 8 ps hold uncertainty;
the margin is now 5 ps, and the timing ECO on the extracted layout keeps 5 ps
too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice ``bc1145a``
     - Slice ``c1c4de5``
     - Top ``bc1145a``
     - Top ``c1c4de5``
   * - Hold cells
     - 1,924
     - 1,099
     - 9,265
     - 6,046
   * - Placed cells (without fill and taps)
     - 35,413
     - 34,372
     - 51,723
     - 48,523
   * - Power (mW)
     - 35.3
     - 36.0
     - 191.1
     - 195.0
   * - Worst hold at FF (ps)
     - +6.7
     - +8.9
     - +8.7
     - +6.0
   * - Worst setup at SS (ps)
     - +121.2
     - +105.7
     - +140.2
     - +125.9
   * - Global route overflow, first routes / final (tracks)
     - 2,908 / 4
     - 2,833 / 3
     - 150,421 / 14
     - 155,838 / 18

Power, hold and setup are sign-off's (runs ``signoff-slice-bc1145a``,
``signoff-mazurka-df4af27``, ``signoff-slice-3d37ce7`` and
``signoff-mazurka-e246504``, the last two on the layouts of ``c1c4de5``).
The power of ``bc1145a`` is the mean over the whole workload, and that of
``c1c4de5`` the mean over its busiest window of 640 ns, which sign-off now
takes as peak load, so the two do not compare. Over the whole workload the
new slice drew 35.1 mW (run ``signoff-slice-c1c4de5``). The overflow is that of the global route stage,
whose last few tracks detailed routing clears with no violation at either
level. The slice lost 15 ps of setup at SS, which the longer scan wires of the
reordered chains and the delay cells' slower edges account for in part. No
one setting was isolated.

Scan enable
-----------

Shift mode now leaves ``scan_en`` free, so the shift paths, the capture paths
and the scan-enable tree are all timed at the 10 ns shift clocks with the
shift port budgets (2 ns, 0 ns minimum). Functional mode still holds it low.
The layout stages read both modes (``read_sdc -mode``, with a shift scene at
each corner), so every repair times both, and the flow-only false path from
``scan_en`` is gone. The final stage reports the paths from ``scan_en`` in
``reports/final_scan_en.rpt``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Slice
     - +7,363.4
     - +77.2
     - +7,632.9
     - +42.0
   * - Top
     - +6,608.4
     - +137.5
     - +7,256.0
     - +50.1

These are the flow's figures on its own extraction of the final layouts of
``c1c4de5``. Sign-off times the same paths in its shift mode and gives its
worst setup and hold over all shift paths, not those from ``scan_en`` alone.

Crosstalk repair
----------------

The layout tool's repair can also cure nets against crosstalk, and the clock
tree stage turns that off. To see what it costs, both levels were built again
from the clock tree to the ECO with the cures left on (run
``crosstalk-c1c4de5``). The slice came out cell for cell the same. In the top,
global routing added 8,244 buffers in 7,569 nets into or over the slices
("nets into or over blocks that need sharper edges"), 17% more cells. Global
routing then ended with 11 tracks of overflow in place of 18, hold repair
inserted 5,657 cells in place of 6,046 (by the stages' logs), and setup at SS
fell from +123.2 to +117.8 ps at the ECO.

The cures stay off because of that measured cost: 8,244 buffers, 17% of the
top's cells, in the nets into or over the slices, for setup 5.4 ps worse.
Crosstalk stays not analysed, and the integration notes list it.

What was not done
-----------------

* The input classes were left as they are, because their cause lies in the
  specification's budgets and the clock tree's length.
* The SRAMs' clock arrival against their registers was not changed.
* No hold margin other than 5 ps was tried.
