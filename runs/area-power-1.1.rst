Area and power of release 1.1
=============================

The search slice is placed four times in the top, so the whole design is the
top plus four slices. This record gives the placed standard-cell area and the
power of each level at release 1.1, sorted by kind of cell, by unit and by
power group. Every figure comes from the sign-off run of ``release-1.1`` at
commit ``6a6de6a``, the slice's and the top's (``mazurka_counter_clear``,
the top after the counter-clear ECO). Area is read from the placed instances
and the cell sizes of the kit's LEFs. Power is that of the sign-off power run
at the TT corner in mode ``func``, with activity counted over the busiest
640 ns window of the workload, from 2,880 to 3,520 ns.

The totals of every table agree with the levels' sign-off reports. The
standard-cell area equals ``cell_area_um2`` to 0.001 um2, the cell count equals
``placed_cells``, and the standard-cell power equals ``power_mw`` less
``macro_power_mw`` to 0.0001 mW. The groups also add up to the report's own
split, because the registers equal ``sequential_power_mw``, the clock tree and
the clock gates together equal ``clock_power_mw``, and the remaining groups
equal ``combinational_power_mw``.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Area (um2)
     - Standard-cell power (mW)
     - SRAM power (mW)
   * - ``search_slice``
     - 34,372
     - 5,738.6
     - 6.701
     - 29.279
   * - ``mazurka_counter_clear``, without slices
     - 48,638
     - 7,273.1
     - 11.205
     - 39.923
   * - Whole design (top and four slices)
     - 186,126
     - 30,227.7
     - 38.009
     - 157.040

Kinds of cell
-------------

Flops, clock gates and tie cells are known by their cell. The cells that the
layout added are known by their names, which are ``hold*`` for hold repair,
``clkbuf_*`` for the clock tree, and ``input*``, ``output*``, ``rebuffer*``,
``load_slew*`` and ``max_length*`` for repair and port buffers. Logic is every
other cell that synthesis named, together with ``remap*`` cells, which timing
repair rebuilt from logic cones, and ``eco__*`` cells, which the counter-clear
ECO added. Fill, decap, tap and end-cap cells are listed apart and are not in
the totals. No cell of either level was left unclassified.

Area by kind
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice cells
     - Slice area (um2)
     - Slice share (%)
     - Top cells
     - Top area (um2)
     - Top share (%)
   * - Logic
     - 22,109
     - 2,276.4
     - 39.7
     - 24,113
     - 2,317.2
     - 31.9
   * - Flops
     - 8,505
     - 3,104.8
     - 54.1
     - 10,277
     - 3,763.9
     - 51.8
   * - Clock gates
     - 19
     - 10.5
     - 0.2
     - 21
     - 9.7
     - 0.1
   * - Clock tree
     - 459
     - 87.0
     - 1.5
     - 621
     - 106.0
     - 1.5
   * - Hold cells
     - 1,099
     - 74.5
     - 1.3
     - 6,032
     - 422.9
     - 5.8
   * - Repair and port buffers
     - 2,181
     - 185.4
     - 3.2
     - 7,570
     - 653.3
     - 9.0
   * - Tie cells
     - 0
     - 0.0
     - 0.0
     - 4
     - 0.2
     - 0.0
   * - Standard cells
     - 34,372
     - 5,738.6
     - 100.0
     - 48,638
     - 7,273.1
     - 100.0
   * - Fill and decap (not in the total)
     - 49,917
     - 6,652.4
     - 
     - 163,766
     - 38,631.5
     - 
   * - Taps and end caps (not in the total)
     - 2,313
     - 67.4
     - 
     - 5,998
     - 174.9
     -

Flops take over half of the area of either level. Hold cells and repair
buffers take 14.8% of the top's area against 4.5% of the slice's, and hold
cells alone number 6,032 in the top against 1,099 in each slice.

Area by unit
------------

A unit is the first component of an instance name. Synthesis flattens each
level and names little more than its registers, clock gates and macros after
the RTL, so the registers and clock gates are counted in the unit that they
are named after, and the registers at the top of the level's hierarchy form a
row of their own. Every other gate, tie cell, hold cell and repair or port
buffer is given to the units that it feeds. The routed netlist is followed
forward from the cell's output through combinational cells to the first
register, clock gate or macro input, or output port, and the cell's area is
shared equally among the units reached. Output ports count as one unit, and
clock tree cells keep a row of their own. The clock gates are included in the
registers' column and the tie cells in the logic column. Units over 1% of the
level are listed.

The slice (``search_slice``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (um2)
     - Logic (um2)
     - Hold cells (um2)
     - Repair buffers (um2)
     - Total (um2)
     - Share (%)
   * - ``u_batch_sorter``
     - 1,132.4
     - 722.0
     - 16.3
     - 40.6
     - 1,911.2
     - 33.3
   * - ``u_queue_merger``
     - 462.5
     - 632.4
     - 2.7
     - 48.8
     - 1,146.3
     - 20.0
   * - ``u_batch_packer``
     - 407.2
     - 188.8
     - 0.2
     - 11.4
     - 607.5
     - 10.6
   * - ``u_line_buffer``
     - 383.2
     - 7.4
     - 26.9
     - 13.7
     - 431.2
     - 7.5
   * - ``u_query_control``
     - 230.5
     - 164.5
     - 0.0
     - 11.2
     - 406.1
     - 7.1
   * - ``u_visited_filter``
     - 150.9
     - 192.6
     - 0.2
     - 13.5
     - 357.2
     - 6.2
   * - ``u_return_buffer``
     - 191.4
     - 82.5
     - 0.5
     - 7.9
     - 282.3
     - 4.9
   * - Top level of the slice
     - 94.4
     - 115.6
     - 14.1
     - 17.6
     - 241.7
     - 4.2
   * - ``u_result_drain``
     - 55.4
     - 47.8
     - 0.2
     - 4.0
     - 107.5
     - 1.9
   * - Clock tree
     -
     -
     -
     -
     - 87.0
     - 1.5
   * - ``u_bist``
     - 7.3
     - 53.4
     - 0.0
     - 1.6
     - 62.4
     - 1.1
   * - Other units (4) and output ports, each under 1%
     - 0.0
     - 69.6
     - 13.5
     - 15.1
     - 98.1
     - 1.7
   * - Standard cells
     - 3,115.3
     - 2,276.4
     - 74.5
     - 185.4
     - 5,738.6
     - 100.0

In the slice, ``u_batch_sorter`` and ``u_queue_merger`` hold 53% of the area,
and ``u_queue_merger`` has more logic than registers. The rows of the SRAM
units (``u_filter0``, ``u_filter1``, ``u_queue_a`` and ``u_queue_b``) hold
only the logic that drives the macros' inputs, because the macros themselves
are not standard cells. Of the 25,389 cells given to units, 2,269 feed more
than one unit.

The top (``mazurka_counter_clear``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (um2)
     - Logic (um2)
     - Hold cells (um2)
     - Repair buffers (um2)
     - Total (um2)
     - Share (%)
   * - ``u_cache``
     - 1,142.2
     - 1,293.0
     - 198.1
     - 176.4
     - 2,809.8
     - 38.6
   * - ``u_router``
     - 778.5
     - 294.9
     - 137.0
     - 41.0
     - 1,251.5
     - 17.2
   * - ``u_issuer``
     - 866.8
     - 164.6
     - 8.2
     - 18.9
     - 1,058.5
     - 14.6
   * - ``u_query_port``
     - 362.7
     - 220.1
     - 20.7
     - 49.5
     - 653.0
     - 9.0
   * - ``u_regs``
     - 98.8
     - 82.8
     - 0.9
     - 8.0
     - 190.6
     - 2.6
   * - ``u_id_table``
     - 5.7
     - 133.3
     - 13.8
     - 22.7
     - 175.5
     - 2.4
   * - ``g_corridor[3]``
     - 69.7
     - 2.0
     - 0.4
     - 71.8
     - 143.9
     - 2.0
   * - ``u_csr_bridge``
     - 58.0
     - 42.1
     - 0.0
     - 13.7
     - 113.8
     - 1.6
   * - ``g_corridor[2]``
     - 69.2
     - 2.0
     - 2.1
     - 38.6
     - 111.9
     - 1.5
   * - ``g_side[0]``
     - 75.1
     - 9.2
     - 23.2
     - 2.7
     - 110.2
     - 1.5
   * - Clock tree
     -
     -
     -
     -
     - 106.0
     - 1.5
   * - ``g_corridor[0]``
     - 69.5
     - 2.1
     - 0.8
     - 27.3
     - 99.7
     - 1.4
   * - ``g_corridor[1]``
     - 69.3
     - 2.0
     - 7.6
     - 13.7
     - 92.7
     - 1.3
   * - ``g_side[1]``
     - 74.8
     - 9.0
     - 3.4
     - 1.8
     - 89.1
     - 1.2
   * - Other units (12) and output ports, each under 1%
     - 33.4
     - 60.2
     - 6.6
     - 167.0
     - 267.1
     - 3.7
   * - Standard cells
     - 3,773.6
     - 2,317.4
     - 422.9
     - 653.3
     - 7,273.1
     - 100.0

In the top, ``u_cache`` holds 38.6% of the area, with 1,293.0 um2 of logic and
198.1 of the 422.9 um2 of hold cells. The corridors' rows are largely repair
buffers (71.8 of the 143.9 um2 of ``g_corridor[3]``), and the buffers and
logic that drive the four slices' inputs take 143.6 um2 together
(``u_slice0`` to ``u_slice3``). Of the 37,719 cells given to units, 3,165 feed
more than one unit. No cell of either level was left without a load.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Slice (mW)
     - Slice share (%)
     - Top (mW)
     - Top share (%)
   * - Clock tree
     - 1.472
     - 4.1
     - 2.671
     - 5.2
   * - Registers (flops)
     - 3.600
     - 10.0
     - 5.729
     - 11.2
   * - Clock gates
     - 0.022
     - 0.1
     - 0.029
     - 0.1
   * - Combinational logic
     - 1.118
     - 3.1
     - 0.796
     - 1.6
   * - Hold cells
     - 0.077
     - 0.2
     - 0.429
     - 0.8
   * - Repair and port buffers
     - 0.413
     - 1.1
     - 1.550
     - 3.0
   * - Tie cells
     - 0.000
     - 0.0
     - 0.000
     - 0.0
   * - Standard cells
     - 6.701
     - 18.6
     - 11.205
     - 21.9
   * - SRAMs (estimate)
     - 29.279
     - 81.4
     - 39.923
     - 78.1
   * - Level, without slices
     - 35.980
     - 100.0
     - 51.128
     - 100.0

The top's ``macro_power_mw`` of 183.844 mW holds the four slices at the
35.980 mW of the slice's own run, so the top's SRAM power is the 39.923 mW
that remains. SRAMs draw 81% of the slice's power and 78% of the top's.

Whole design
------------

The whole design is the top plus four times the slice. Its total of
195.049 mW equals the ``power_mw`` of the top's report, which counts each
slice with the power of its own run. The first table gives the area by kind
and the second the power by group.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share (%)
   * - Logic
     - 112,549
     - 11,422.7
     - 37.8
   * - Flops
     - 44,297
     - 16,182.9
     - 53.5
   * - Clock gates
     - 97
     - 51.7
     - 0.2
   * - Clock tree
     - 2,457
     - 454.2
     - 1.5
   * - Hold cells
     - 10,428
     - 721.1
     - 2.4
   * - Repair and port buffers
     - 16,294
     - 1,394.9
     - 4.6
   * - Tie cells
     - 4
     - 0.2
     - 0.0
   * - Standard cells
     - 186,126
     - 30,227.7
     - 100.0

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share (%)
   * - Clock tree
     - 8.561
     - 4.4
   * - Registers (flops)
     - 20.128
     - 10.3
   * - Clock gates
     - 0.118
     - 0.1
   * - Combinational logic
     - 5.266
     - 2.7
   * - Hold cells
     - 0.735
     - 0.4
   * - Repair and port buffers
     - 3.201
     - 1.6
   * - Tie cells
     - 0.000
     - 0.0
   * - Standard cells
     - 38.009
     - 19.5
   * - SRAMs (estimate)
     - 157.040
     - 80.5
   * - Whole design
     - 195.049
     - 100.0

Estimates and limits
--------------------

The SRAM power is an estimate. It rests on the SRAM's own model, which is
the Liberty power of the fakeram macros plus a fixed estimate per macro that
sign-off adds (5.0 mW for ``fakeram_256x128``, 4.0 mW for
``fakeram7_64x256`` and 2.0 mW for ``fakeram7_128x64``). Note that the SRAM
rows of the instance table hold the Liberty part alone (9.279 mW of the
slice's 29.279 mW), so the SRAM figures here are taken from the reports.
The activity comes from a simulation without cell delays, so glitch power is
left out of every group. The power is that of one corner (TT) and one window
of the workload.

The area by unit follows the netlist's connections, not the RTL. Note that a
gate is given to the units that store its result, so logic that reads one
unit's registers for another is counted in the reader. A cell that feeds
several units is shared equally among them, whatever its load in each, which
spreads reset, scan-enable and shared datapath buffers evenly. Only area is
given to units, and no power by unit was computed. No comparison with a later
release was run, because none exists yet.

The census files ``runs/census/search_slice-release-1.1.json`` and
``runs/census/mazurka_counter_clear-release-1.1.json`` were generated by the
commands below, run from the repository with ``build/release-1.1`` holding
the build folder of the release run. The netlists are the routed netlists of
the same run, and the script stops if their instances differ from those of
the instance table. The pin directions come from the kit's TT Liberty files,
and those of the slice, which the top places as a macro, from the slice's own
Liberty model. Release 1.2 is judged against these two files by
``scripts/breakdown.py compare``::

    R=build/release-1.1
    python3 scripts/breakdown.py table --level search_slice \
        --instances $R/signoff/search_slice/power/instances.tsv \
        --report $R/signoff/search_slice/report.json \
        --netlist $R/search_slice/final.v \
        --run release-1.1 -o runs/census/search_slice-release-1.1.json
    python3 scripts/breakdown.py table --level mazurka_counter_clear \
        --instances $R/signoff/mazurka_counter_clear/power/instances.tsv \
        --report $R/signoff/mazurka_counter_clear/report.json \
        --partition $R/signoff/search_slice/report.json \
        --netlist $R/eco/counter_clear/mazurka/final.v \
        --liberty $R/search_slice/search_slice_typical.lib \
        --run release-1.1 -o runs/census/mazurka_counter_clear-release-1.1.json
