Mazurka-GSS integration notes
=============================

Mazurka-GSS (``mazurka``) is one graph-search scheduler of the accelerator,
delivered as a hard block that fills a strip between its dot-product array and
the memory network. The block is a 5:1 rectangle of 831.6 by 166.32 um, fixed
at RTL freeze. It holds four placements of the hardened slice ``search_slice``
and six SRAMs of its own, has one power domain with the nets VDD and VSS, and
takes its supply from the package bumps above it. The long south edge abuts
the dot-product array, the long north edge faces the memory network, and the
west edge takes the host queue manager, the register port and scan. The
formats and protocols at the ports are specified in the interface
specification, and the floorplan is derived in the plan, section Floorplan.

The figures on this page come from the final layouts of commit ``c1c4de5``
and the runs made on them, unless a figure names a run of a later release.
Each figure names its run, and the table of runs (Runs) says what each run
ran. The figures change with every new layout.

Release 1.5
-----------

Release 1.5 is the current 800 MHz release. It is a new implementation of
both levels, with release 1.2's layout settings, at release 1.4's function
with two picks of each slice changed:

* Each slice sends its batches to the dot-product array in the order in
  which they became ready, so that a ready batch waits for at most the three
  older batches that the slice holds. In release 1.4 a batch could wait for
  as long as lower buffers were filled again.
* A neighbor line that waits in the visited filter goes before a second
  filter clear, so that a stream of commands with hop limit 0 cannot hold
  it back.

Results of different queries still leave in any order, and each slice
drains its ended queries in turn, as in release 1.4. Memory reads, filter
clears, expansion requests and marking passes are also picked in turn.

The top's register port, ports, pins, pin order and outline are release
1.4's, and its LEF is the same file as in releases 1.2 and 1.4 (SHA-256
``54b48081...``). The sign-off configuration of the top holds them to
release 1.4's routed top, rebuilt from the same commit, with a ``[frozen]``
table.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.4
   * - ``mazurka.lef``
     - the same file
   * - ``mazurka.gds``, ``mazurka.v``, ``mazurka_*.spef``, ``mazurka_*.lib``
     - differ: a new layout of the top and of the slice inside it
   * - ``mazurka_func_*.sdc``, ``mazurka_shift_*.sdc``
     - the same constraints
   * - every view of ``search_slice``
     - differ: a new layout of the slice, on the same outline of 150.336 x
       124.2 um, with the same 402 signal pins on the same edges and layers
       at new places along them. The slice is inside the top's views, and a
       chip does not place it on its own

A chip that holds release 1.4 takes release 1.5 by replacing the top's GDS,
netlist, SPEF and Liberty, and nothing around the block moves.

The 900 MHz grade (release 1.3)
-------------------------------

Release 1.3 is the block's 900 MHz speed grade: a new implementation of both
levels at release 1.1's function that closes timing with the core clock at
1.111 ns at SS, 0.63 V and 100 C, in the same place of the chip's floorplan.
Its work is deferred and it has not been released. It is built and signed
off at commit ``7aa39da``, and when its work resumes it takes release 1.5's
sources. The figures below are of the layouts of ``make r13`` at that commit,
signed off outside a release run.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
   * - ``mazurka.lef``
     - the same file (SHA-256 ``54b48081...``)
   * - ``mazurka.gds``, ``mazurka.v``, ``mazurka_*.spef``, ``mazurka_*.lib``
     - differ: a new layout of the top and of the slice inside it
   * - ``mazurka_func_*.sdc``
     - differ: ``clk`` at 1.111 ns, and the crossing bounds of section Port
       timing taken from that period
   * - ``mazurka_shift_*.sdc``
     - the same constraints: scan shift stays at 100 MHz
   * - every view of ``search_slice``
     - differ: a new layout of the slice at the same outline (149.040 x
       124.2 um), with the same 402 signal pins on the same edges and layers
       at new places along them, and port budgets split again for 1.111 ns.
       The slice is inside the top's views, and a chip does not place it on
       its own

At the chip ports nothing changes but the clock. Each neighbor keeps the
budget of section Port timing in ns (0.50 ns for the dot-product array, 0.56
ns for the memory network, 0.68 ns for the host queue manager and the core
scan ports, 5.0 ns for the register port), because neither the abutted
arrays nor the wires across the die get faster with the clock, so the block
keeps the rest of the shorter cycle for itself. The minimum delays stay 0 ps,
and the loads, uncertainties and derates are unchanged. Every path between
``csr_clk`` and ``clk`` is bounded to 1.111 ns (10 ns in shift), and the path
from ``csr_rst_n`` to its synchronizer in the core to 6.111 ns (12 ns in
shift), both with hold cut. Scan shift stays at 100 MHz with the budgets of
the 800 MHz grade.

At 900 MHz the top's power at peak load is 206.8 mW, of which 194.6 mW is
its macros: the four slices at 37.4 mW each and the top's six SRAMs. The
SRAM estimates scale with the clock (5.625, 4.5 and 2.25 mW), so the SRAMs
of the whole block draw an estimated 176.1 mW. The standard cells of the top
and its four slices draw 30.8 mW. The worst static drop of a slice placement
at 1.25 times that power is 1.915% on VDD (``u_slice2``) and 1.771% on VSS
(``u_slice1``), against 3% per rail. These figures are of runs
``signoff-mazurka-900`` and ``signoff-slice-900`` on the layouts of ``make
r13`` (run record Implementation of release 1.3), which the release run
will rebuild and sign off again.

Release 1.2
-----------

Release 1.2 is a new implementation of both levels at release 1.1's
function, with less area, power and fewer hold cells. It was released at
commit ``8a1034f`` (run record Release 1.2). Its
register port, ports, pins, pin order and outline are release 1.1's, and the
top's pins are placed from release 1.1's abstract, so the top's LEF is the
same file (SHA-256 ``54b48081...``). The sign-off configuration of the top holds the outline, ports,
pins and pin order to release 1.1's routed top with a ``[frozen]`` table.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - ``mazurka.lef``
     - the same file
   * - ``mazurka.gds``, ``mazurka.v``, ``mazurka_*.spef``, ``mazurka_*.lib``,
       ``mazurka_*.sdc``
     - differ: a new layout of the top
   * - every view of ``search_slice``
     - differ: a new layout of the slice, 149.040 x 124.2 um in place of
       155.088 x 124.2 um, with the same 402 signal pins on the same edges
       and layers at new places along them. The slice is inside the top's
       GDS, netlist and timing views, and a chip does not place it on its
       own

Inside the top, the slices stand 12.096 um in from the die's west and east
ends, and the top's region keeps release 1.1's place and width. The band
ends hold no cells and no signal wires, only the top's M5, M7 and M8
supply straps that cross them.

Registers that share an enable now have a clock gate, whose test enable is
``scan_en``, so scan shift reaches every register as before. A chip that
holds release 1.1 takes release 1.2 by replacing the top's GDS, netlist,
SPEF, Liberty and SDCs, and nothing around the block moves.

Release 1.1
-----------

Release 1.1 changes one behaviour at the register port: a write to a
statistics counter (``DISTANCES``, ``MERGES``, ``HITS``, ``MISSES``,
``DROPPED``, ``AXI_ERRORS``) clears it (interface specification, section
Register port). A driver that clears a counter while it counts gets a figure
that may miss the events of about eight cycles around the write, so clear
while that traffic is stopped where an exact figure matters.

The change is a functional ECO on the routed top of release 1.0 (run record
Counter-clear ECO). Ports, pins, pin order, outline, clock tree, scan chains
and the place of every cell of release 1.0 are unchanged, and the slice is
the same. Cells of the old counter logic were removed (639) and new ones
added in the top region (754), and 1,702 nets were routed again. The views
compare with release 1.0's as follows:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0
   * - ``mazurka.lef``
     - the same file
   * - ``mazurka.gds``, ``mazurka.v``, ``mazurka_*.spef``
     - differ: the ECO's cells and wires
   * - ``mazurka_*.lib``
     - differ: written again from the ECO's layout. The files were compared
       by SHA-256 only, and the change of each arc was not measured
   * - ``mazurka_*.sdc``
     - the same constraints, measured again on the ECO's layout, so the
       reference arrivals and the files' headers differ
   * - every view of ``search_slice``
     - the same files

A chip that holds release 1.0 takes release 1.1 by replacing the top's GDS,
netlist, SPEF, Liberty and SDCs. The LEF, the pins and the bump map are
unchanged, so nothing around the block moves.

Pins
----

Every signal pin stands on the south, north or west edge, and none on the
east edge. Each output is driven from a register and each input goes to a
register, with only buffers between. In the LEF of run ``handoff-e246504`` a
pin is a rectangle of 0.024 by 0.084 um at the edge, and the pin centers of
one edge are at least 0.096 um apart. The tables give pin centers in um from
the lower-left corner of the die, x along the south and north edges and y
along the west and east edges.

The tables are generated by ``scripts/pin_table.py`` from the LEF of run
``handoff-e246504``. After a new layout, write them again with::

    python3 scripts/pin_table.py build/handoff/mazurka/mazurka.lef doc/integration.rst

.. pin tables: written by scripts/pin_table.py from the LEF of mazurka, do not edit by hand

=====  =================  ======  ====  =====  ====================
Edge   Port               Dir     Bits  Layer  Centers (um)
=====  =================  ======  ====  =====  ====================
South  ``dret_dists``     input   256   M5     x 320.268 to 511.212
South  ``clk``            input   1     M5     x 320.844
South  ``rst_n``          input   1     M5     x 370.956
South  ``dret_ready``     output  1     M5     x 376.044
South  ``dret_valid``     input   1     M5     x 376.140
South  ``dret_tag``       input   6     M5     x 376.812 to 379.116
South  ``dreq_tag``       output  6     M5     x 377.964 to 383.244
South  ``dreq_ready``     input   1     M5     x 383.340
South  ``dreq_valid``     output  1     M5     x 384.300
South  ``dreq_ids``       output  256   M5     x 391.788 to 452.364
North  ``m_axi_arburst``  output  2     M5     x 320.268 to 401.580
North  ``m_axi_arlen``    output  8     M5     x 320.364 to 401.388
North  ``m_axi_arsize``   output  3     M5     x 321.612 to 401.676
North  ``m_axi_araddr``   output  48    M5     x 326.892 to 347.148
North  ``m_axi_rdata``    input   512   M5     x 331.212 to 498.636
North  ``m_axi_arready``  input   1     M5     x 345.612
North  ``m_axi_arvalid``  output  1     M5     x 346.476
North  ``m_axi_arid``     output  4     M5     x 346.668 to 347.052
North  ``m_axi_rid``      input   4     M5     x 349.932 to 350.700
North  ``m_axi_rresp``    input   2     M5     x 363.372 to 511.116
North  ``m_axi_rready``   output  1     M5     x 368.556
North  ``m_axi_rvalid``   input   1     M5     x 368.844
North  ``m_axi_rlast``    input   1     M5     x 511.212
West   ``qres_data``      output  64    M4     y 3.372 to 9.420
West   ``qres_ready``     input   1     M4     y 9.516
West   ``qres_valid``     output  1     M4     y 9.612
West   ``scan_en``        input   1     M4     y 9.708
West   ``scan_in``        input   20    M4     y 9.804 to 11.628
West   ``scan_out``       output  20    M4     y 11.724 to 13.548
West   ``csr_ack``        output  1     M4     y 13.644
West   ``csr_addr``       input   8     M4     y 13.740 to 14.412
West   ``csr_clk``        input   1     M4     y 14.508
West   ``csr_rdata``      output  32    M4     y 14.604 to 17.580
West   ``csr_req``        input   1     M4     y 17.676
West   ``csr_rst_n``      input   1     M4     y 17.772
West   ``csr_wdata``      input   32    M4     y 17.868 to 20.844
West   ``csr_write``      input   1     M4     y 20.940
West   ``qcmd_data``      input   64    M4     y 145.740 to 151.788
West   ``qcmd_ready``     output  1     M4     y 151.884
West   ``qcmd_valid``     input   1     M4     y 151.980
=====  =================  ======  ====  =====  ====================

===  ====  =====  ======  ==========  ==================
Net  Edge  Layer  Shapes  Width (um)  Centers (um)
===  ====  =====  ======  ==========  ==================
VDD  West  M1     70      0.018       y 0.270 to 166.050
VDD  West  M2     70      0.018       y 0.270 to 166.050
VDD  West  M6     7       0.288       y 5.757 to 162.357
VDD  West  M8     30      1.6         y 8.073 to 164.673
VDD  East  M1     70      0.018       y 0.270 to 166.050
VDD  East  M2     70      0.018       y 0.270 to 166.050
VDD  East  M6     7       0.288       y 5.757 to 162.357
VDD  East  M8     30      1.6         y 8.073 to 164.673
VSS  West  M1     72      0.018       y 0.000 to 166.320
VSS  West  M2     72      0.018       y 0.000 to 166.320
VSS  West  M6     7       0.288       y 5.373 to 161.973
VSS  West  M8     30      1.6         y 5.373 to 161.973
VSS  East  M1     72      0.018       y 0.000 to 166.320
VSS  East  M2     72      0.018       y 0.000 to 166.320
VSS  East  M6     7       0.288       y 5.373 to 161.973
VSS  East  M8     30      1.6         y 5.373 to 161.973
===  ====  =====  ======  ==========  ==================

.. end of pin tables

The first table holds the signal ports. The buses of the south and north edges
are interleaved, so their ranges overlap. The second table holds the supply
shapes that the LEF gives as pins, which section Supply and bump map explains.

The LEF blocks every layer from M1 to M9 over the whole block, apart from a
notch around each signal pin on M4 and M5, so you cannot route over the block.
It routes its signals on M2 to M7 and its supply grid on M1, M2 and M5 to M9.

Clocks
------

``clk`` (800 MHz) enters on the south edge and ``csr_clk`` (100 MHz,
asynchronous to ``clk``) on the west edge. In scan shift both run at 10 ns.
Each slice has its own clock tree, built to a mean register arrival of 250 ps
at SS, and the top's tree reaches each slice's clock pin earlier by the
slice's insertion delay. The registers of the slices and of the top therefore
see one clock edge, and you see one ``clk`` pin with the insertion delay of
the whole block.

The timing views state the insertion delay of each clock pin as its clock
tree path, the least and the greatest delay to a register, for a rising edge
with 20 ps of slew at the pin. Sign-off's clock check gives the mean arrival
at the registers with the pin driven by a ``BUFx4_ASAP7_75t_L``. That mean is
the reference of the port budgets in section Port timing.

=============  ======  ========================  ==========================
Clock          Corner  Clock tree path in the    Mean register arrival at
                       views (ps)                sign-off (ps)
=============  ======  ========================  ==========================
``clk``        SS      402 to 458                438
``clk``        TT      304 to 349                331
``clk``        FF      249 to 287                272
``csr_clk``    SS      156 to 165                191
``csr_clk``    TT      123 to 130                147
``csr_clk``    FF      103 to 110                122
=============  ======  ========================  ==========================

The views are those of run ``handoff-e246504`` and the sign-off means those
of run ``signoff-mazurka-e246504``. The views leave out the driver at the
pin, which sign-off includes.

The top's tree reaches the clock pins of the slices at the arrivals below,
early and late with the 5% derate, as the final stage of the top's layout
(run ``layout-c1c4de5``) reported them. That stage reports SS and FF only.

============  ====================  ====================
Slice         SS (ps)               FF (ps)
============  ====================  ====================
``u_slice0``  183.3 to 209.3        117.7 to 134.3
``u_slice1``  191.5 to 218.5        124.4 to 141.7
``u_slice2``  184.6 to 210.3        121.4 to 137.9
``u_slice3``  184.9 to 210.5        121.5 to 138.0
============  ====================  ====================

The slice's own views give its clock tree path from its ``clk`` pin as 211 to
240 ps at SS, 157 to 181 ps at TT and 126 to 149 ps at FF (run
``handoff-e246504``). Added to the arrivals above, it brings the clock to the
slice registers at about the arrival of the top's own registers. The flat
timing of both levels passed at SS and FF in both modes, with a worst setup
slack of +117.2 ps at SS and a worst hold slack of +6.1 ps at FF in mode
``func`` (run ``checks-e246504``).

Resets
------

``rst_n`` resets the core and ``csr_rst_n`` the register port. Both are active
low and asynchronous at the pin, and each must be held low for at least four
cycles of its own clock. Each passes a two-flop synchronizer in its own
domain, and the registers behind it are reset synchronously, so a reset takes
effect only while its clock runs. The core reset reaches the slices through one
more register in the corridor, and the slices leave reset one cycle after the
rest of the core.

At power-up, hold both resets low with both clocks running, then release them
in either order. Both orders pass on the final netlists. The bench of the
sign-off gate-level runs releases ``rst_n`` first (run
``signoff-mazurka-e246504``), and the four-state reset simulation releases
``csr_rst_n`` first (run ``checks-e246504``). After ``rst_n`` rises the block
clears its cache tags for about 130 cycles with ``qcmd_ready`` low. You then
write the AXI base (``BASE_LO``, ``BASE_HI``) and set ``RUN`` in ``CTRL`` over
the register port. A register access that reaches a ``clk`` register while
the core is in reset waits, with ``csr_ack`` low, until the core leaves reset.

Each reset alone does the following. The interface specification, section
Resets, gives the exact rules.

=====================  =====================================================
Reset                  Effect
=====================  =====================================================
``rst_n`` alone        ``qcmd_ready``, ``qres_valid``, ``dreq_valid``,
                       ``dret_ready``, ``m_axi_arvalid`` and ``m_axi_rready``
                       are low from the third ``clk`` edge after ``rst_n``
                       falls until the reset ends. Every query, outstanding
                       AXI read and outstanding batch is forgotten, and the
                       ``clk`` registers take their reset values (``RUN``
                       off, base 0, counters 0). The register port keeps
                       working. ``ID`` and ``CORE`` answer at once, and an
                       access to a ``clk`` register waits.
``csr_rst_n`` alone    ``csr_ack`` is low. The core keeps running, and every
                       ``clk`` register, ``RUN`` and the base included, keeps
                       its value. An access that the core had already taken
                       completes there, and its answer is dropped.
=====================  =====================================================

These are the requirements on the neighbors.

* The memory network and the dot-product array must be reset with the core. A
  distance return that arrives after a core reset with a tag that is not
  outstanding is dropped and counted in ``DROPPED``. A late return whose tag
  has been issued again after the reset, or a late AXI beat whose ID is in use
  again, would be taken as the answer of the new request, and its query would
  end with a wrong result.
* The host queue manager gets no result for a query that was running at a
  core reset, and must send the command again.
* After a register-port reset the host must start a new access.

Port timing
-----------

The budget of a port is the part of the cycle given to the neighbor, counted
from the mean clock arrival at the registers of the block (section Clocks).
Your clock tree must therefore bring the clock to the neighbor's registers at
that arrival. Every port also has a minimum delay of 0 ps, so hold is timed
against a neighbor whose data change at the clock edge. Inputs are timed with
a ``BUFx4_ASAP7_75t_L`` driver and outputs with the load in the table. Setup
and hold are timed at SS, TT and FF, with 40 ps of uncertainty for setup and
8 ps for hold, and a derate of 5% on cells and wires and 10% on the SRAMs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbor
     - Clock
     - Budget
     - Load
   * - ``dreq_*``, ``dret_*``
     - dot-product array
     - ``clk``
     - 0.50 ns
     - 4 fF
   * - ``m_axi_*``
     - memory network
     - ``clk``
     - 0.56 ns
     - 8 fF
   * - ``qcmd_*``, ``qres_*``, ``rst_n``
     - host queue manager
     - ``clk``
     - 0.68 ns
     - 8 fF
   * - bits 0 to 18 of ``scan_in`` and ``scan_out``
     - tester
     - ``clk``
     - 0.68 ns
     - 8 fF
   * - bit 19 of ``scan_in`` and ``scan_out``
     - tester
     - ``csr_clk``
     - 0.68 ns
     - 8 fF
   * - ``csr_*``, ``csr_rst_n``
     - register host
     - ``csr_clk``
     - 5.0 ns
     - 8 fF

In scan shift every port has a budget of 2.0 ns of the 10 ns cycle and a
minimum delay of 0 ps, counted from ``csr_clk`` for the register port,
``csr_rst_n`` and bit 19 of the scan ports, and from ``clk`` for the rest.
``scan_en`` has that budget against both clocks, because it enables the scan
flops of both. It is free in shift and timed there (section Scan). It must be low in functional mode, because it is also the test enable
of every clock gate, and the functional constraints hold it at 0.

The constraints hold two exceptions that concern the register port. Every
path between ``csr_clk`` and ``clk`` is bounded to 1.25 ns (10 ns in shift)
with hold cut, because each access is carried across by a four-phase
handshake with held data. The path from
``csr_rst_n`` to its synchronizer in the core is bounded to 6.25 ns (12 ns in
shift) with hold cut, because that synchronizer samples it asynchronously.

The port registers of ``clk`` take the clock within 18.2 ps of the mean at SS
in mode ``func`` (1,304 registers, against a limit of 62.5 ps). The worst
output path of that mode leaves 234.5 ps of setup at SS (``qres_data[28]``)
and 57.3 ps of hold at FF (``dreq_ids[53]``). These figures are of run
``signoff-mazurka-e246504``.

The inputs of the west edge run along the corridors to their registers, so the
slow view gives them a large pin capacitance: up to 18.9 fF on the register
port, 15.7 fF on the scan ports, 12.8 fF on ``qres_ready`` and 11.2 fF on
``qcmd_*``. ``clk`` has 2.4 fF, and every other input stays at or below
1.3 fF (run ``handoff-e246504``). Drive the west-edge inputs at least as
strongly as the ``BUFx4_ASAP7_75t_L`` of the budgets.

Supply and bump map
-------------------

The block is fed only from the bumps of the package above it, on a 50 um
pitch. Each bump column carries one net, and the columns alternate VDD and
VSS from VDD at the west. The bumps land on M9 straps that run under each
column.

The bump map, ``flow/mazurka/bumps.txt``, is a file of the project.
``make bump-map`` writes it with ``scripts/bump_map.tcl`` from the top's
floorplan, as a full array centered on the die. On this outline that is 16
columns of three bumps, 48 in all, with the first bump at (40.8, 33.16) um.
The same target writes the feed points of the top's sign-off from the map
with ``scripts/bump_sources.py``. The grid script reads the map, stops if it
was written for another die, if its columns are not 50 um apart or if the
first is not VDD, and lays four M9 straps under each column. The map and the
grid therefore change together. The map is a plain table with one bump a line
and four columns separated by white space.

=======  ===========================================================
Column   Content
=======  ===========================================================
name     bump name
net      ``VDD`` or ``VSS``
x        x of the bump center in um, from the lower-left die corner
y        y of the bump center in um, from the lower-left die corner
=======  ===========================================================

You must place the block so that these positions fall on the bump array of the
package. ``scripts/bump_map.tcl`` always centers the array on the die and
takes no offset. If the package array has another offset at the place of the
block, the map must be written for that offset by hand or by a changed
script, and the top's grid and every later stage must be rebuilt.

The grid of each level is set in ``flow/*/power_grid.tcl`` and
``flow/*/settings.tcl``. The pitch is that of each net, and the spacing is the
gap between a VDD strap and the VSS strap beside it. The four M9 straps of a
bump column are all of its net, and their spacing is between them.

=====  ======  =====  ==========  ============  ==========  ==========================
Level  Layer   Dir    Width (um)  Spacing (um)  Pitch (um)  Where
=====  ======  =====  ==========  ============  ==========  ==========================
top    M1, M2  hor.   0.018       0.252         0.54        rails of the top's rows
top    M5      vert.  0.12        0.072         5.4         outside the slices
top    M6      hor.   0.288       0.096         5.4         outside the slices
top    M7      vert.  0.544       0.096         10.8        the whole die, joined to
                                                            the slices' M6 straps
top    M8      hor.   1.6         1.1           5.4         the whole die, at the
                                                            pitch of the slices' M6
top    M9      vert.  2.0         2.4, one net  100         four straps under each
                                                            bump column, at -6.6,
                                                            -2.2, 2.2 and 6.6 um from
                                                            its center
slice  M1, M2  hor.   0.018       0.252         0.54        rails of the slice's rows
slice  M5      vert.  0.12        0.072         5.4         the whole slice
slice  M6      hor.   0.288       0.096         5.4         the whole slice, as its
                                                            supply pins
=====  ======  =====  ==========  ============  ==========  ==========================

The SRAMs' M4 supply pins are joined to the M5 straps that cross them, apart
from the vias within 0.2 um of an SRAM's side edges, which the grid stage
takes off to keep the M4 spacing to the SRAM's signal pins.

The block needs no chip grid around it. Your package must give it these.

* A bump of the right net at each of the 48 positions of the map.
* The supply at each bump. Sign-off takes every bump as an ideal source at
  0.7 V (run ``signoff-mazurka-e246504``), so any drop in the package and the
  bumps comes on top of the figures in section Power and static drop.
* The block's current through each rail, which section Power and static drop
  gives. How it divides between the 24 bumps of a rail was not analysed.

The LEF gives VDD and VSS as the ends of the grid's M1, M2, M6 and M8 straps
where they meet the west and east edges (second pin table). These shapes are
not feed points. The block was analysed fed at its bumps alone, and a
connection to these shapes was not. The LEF blocks M9 over the whole block
and shows no bump strap, so take the bump positions from the map and the
strap shapes from the GDS.

Power and static drop
---------------------

Power is that of the bench's sustained workload at TT, in mode ``func``, over
the workload's busiest window of 512 cycles, which is the specification's peak
load. The window is the bench's own measurement. The workload run counts the
distances that the array takes in bins of 64 cycles and prints the busiest
eight bins in a row as ``peak_start_ns`` and ``peak_end_ns``. In runs
``signoff-slice-3d37ce7`` and ``signoff-mazurka-e246504`` the window is 2,880
to 3,520 ns of a workload run of 36,653 ns. The sign-off configuration of
each level takes power and drop over that window, given as numbers, so they
must be set again when a change of the bench or the RTL moves the window. The
activity comes from a simulation without cell delays, so glitch power is left
out.

================  ==========  ===================================================
Level             Power (mW)  Of it in macros
================  ==========  ===================================================
``search_slice``  35.98       29.28 mW, of which the four SRAMs' Liberty power is
                              9.28 mW and their estimates 20.0 mW
``mazurka``       195.04      183.84 mW, of which each slice counts with the
                              35.98 mW of its own run, and the top's six SRAMs
                              with 13.92 mW of Liberty power and 26.0 mW of
                              estimates
================  ==========  ===================================================

The totals are of runs ``signoff-slice-3d37ce7`` and
``signoff-mazurka-e246504`` and the parts of run ``drop-e246504``. Each is
the mean over the busiest window, so the figures at 1.25 times peak power
below take 1.25 times it. Divided by the supply of 0.7 V, the top's power
gives a current of 279 mA in each rail, and 348 mA at 1.25 times that power.
These currents are derived here from the power of run
``signoff-mazurka-e246504``, and no run measured them.

The specification's limit is a static drop of 3% per rail at 1.25 times peak
power for each slice placement, shared as 1.8% for the top at the slice's
supply pins and 0.6% for the slice, both at peak power. The top's own worst
drop is 1.32% on VDD at the cache tag SRAM and 1.21% on VSS at ``u_slice1``
(run ``signoff-mazurka-e246504``). The drop step adds the top's worst drop at
each slice's supply pins to the slice's own worst drop, 0.232% on VDD and
0.262% on VSS, and scales the sum by 1.25. Adding two worst points counts
high, since they need not meet.

============  ============  ============  ============  ============
Placement     VDD, top at   VDD, sum at   VSS, top at   VSS, sum at
              its pins      1.25 times    its pins      1.25 times
============  ============  ============  ============  ============
``u_slice0``  0.727%        1.199%        0.685%        1.183%
``u_slice1``  0.890%        1.403%        1.211%        1.841%
``u_slice2``  1.238%        1.838%        0.909%        1.463%
``u_slice3``  1.268%        1.875%        1.114%        1.719%
============  ============  ============  ============  ============

The table and the slice's own drops are of run ``drop-e246504``, which
read them from the reports of runs ``signoff-slice-3d37ce7`` and
``signoff-mazurka-e246504``. Every placement is within the 3% limit. The
drop rests on estimated SRAM power and is itself an estimate.

Scan
----

The block has 20 scan chains, each of one clock, shifted with ``scan_en``
high and both clocks at 10 ns. Bit ``n`` of ``scan_in`` feeds chain ``n`` and
bit ``n`` of ``scan_out`` ends it. The kit scan flop has only an inverted
output, so a chain can invert its data.

======================================  ===========  ======  ====================
Bits of ``scan_in`` and ``scan_out``    Clock        Length  Data at ``scan_out``
======================================  ===========  ======  ====================
0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14  ``clk``      2,131   inverted
3, 7, 11, 15                            ``clk``      2,128   as shifted in
16, 17                                  ``clk``      3,363   inverted
18                                      ``clk``      3,362   as shifted in
19                                      ``csr_clk``  125     inverted
======================================  ===========  ======  ====================

The length of a chain is the number of registers between its ``scan_in`` and
``scan_out`` pins. The stitch stage logs the scan flops of each chain, and the
scan check adds to each slice chain the four plain registers that carry it
along the corridor, two before the slice and two after it. The shift
simulation then drives a pseudo-random pattern into every chain of the final
netlist from an unknown state and finds it at ``scan_out`` after exactly that
many shifts, straight or inverted as the table says (run ``checks-e246504``).
Bits 0 to 15 are the chains of the slices, four a slice in order from
``u_slice0``. Each holds 2,124 or 2,127 scan flops of the slice. The chains
are given in the plan, section Scan. Inside a chain the clock tree stage
orders the flops by clock leaf, keeping its first and last flop, so the order
changes with each layout and the final netlist gives it.

``scan_en`` is free in mode ``shift`` and held at 0 in mode ``func``. The
shift constraints therefore time the paths from ``scan_en`` through the
scan-enable tree to every scan flop and clock gate of both clocks, as well as
the shift and capture paths, at the 10 ns shift clocks with the port budget
of section Port timing. The layout stages read both modes, so every repair
times them too. On release 1.5's top at FF the worst hold path from
``scan_en`` leaves +48.6 ps to a ``clk`` flop (``u_query_port.command_full``)
and +117.7 ps to a ``csr_clk`` flop (``u_csr_bridge.csr_ack``), on the layout
flow's own extraction (``make r15-scan-enable``, run record Release 1.5). Sign-off times the same
paths within its mode ``shift``.

Memory BIST
-----------

Memory BIST runs a March C- test on all 22 SRAMs at once and is started and
read over the register port. The registers are specified in the interface
specification, section Register port, which also numbers the memories.

#. Write ``CTRL`` (0x04) with 0 to turn ``RUN`` off. Queries already accepted
   run to completion.
#. Read ``STATUS`` (0x05) until bits 0 (a query is active) and 1 (tags are
   being cleared) are both 0.
#. Write ``CTRL`` with 0x2, which starts BIST with ``RUN`` still off. The write
   also clears ``STATUS`` bits 4 and 5.
#. Read ``STATUS``. Bit 5 set means that the start was refused, and you go
   back to step 2. Otherwise bit 2 stays high while the march test runs, about
   2,560 ``clk`` cycles, and while the cache tags are cleared after it.
#. Read ``STATUS`` until bit 2 is 0. Bit 3 is then 1, and it stays 1 until the
   next core reset.
#. Read ``BIST_FAIL`` (0x08). Bit ``i`` is 1 if memory ``i`` failed, and 0 in
   every bit means that all 22 passed.
#. Write ``CTRL`` with 1 to set ``RUN`` again.

``qcmd_ready`` stays low from the start until the clearing ends, and all query
state is cleared. The bits of ``BIST_FAIL`` belong to these SRAMs.

=====  ========================  =====================================
Bit    SRAM                      Instance path
=====  ========================  =====================================
4S     queue bank A of slice S   ``u_sliceS.u_queue_a.u_macro``
4S+1   queue bank B of slice S   ``u_sliceS.u_queue_b.u_macro``
4S+2   filter bank 0 of slice S  ``u_sliceS.u_filter0.u_macro``
4S+3   filter bank 1 of slice S  ``u_sliceS.u_filter1.u_macro``
16+D   cache data macro D        ``u_cache.g_data[D].u_data.u_macro``
20     cache tag                 ``u_cache.u_tag.u_macro``
21     ID table                  ``u_id_table.u_sram.u_macro``
=====  ========================  =====================================

``S`` is the slice and ``D`` the cache data macro, each 0 to 3.

``make verify-bist`` runs the bench's ``bist`` run on the final netlists,
first with the slice's netlist in its four places inside the top's RTL and
then with the top's netlist around it. Each level has 24 runs from an unknown
state: one without a fault, one with a stuck bit in the cache tag SRAM and in
queue bank B of ``u_slice1`` (``BIST_FAIL`` = 0x00100020), and one for each
of the 22 SRAMs in turn with a single stuck bit in its model. A fault run
passes only if ``BIST_FAIL`` holds exactly the bits of its faulty SRAMs, so
a pass shows every fail bit rising for its own SRAM and no other. The faults
are stuck-at faults on read data, one cell an SRAM, so the runs show the
wiring of the result and not which faults the march test finds. All 48 runs
passed, 24 at each level (run ``checks-e246504``).

SRAM views
----------

The 22 SRAMs are the kit's ``fakeram_256x128``, ``fakeram7_128x64`` and
``fakeram7_64x256``. The kit gives them as abstracts with a typical timing
view and no layout, so their views are estimates.

* Timing. Each SRAM has a typical view only, which every corner uses. The
  constraints derate SRAM cell delays by 10% instead of 5%, and sign-off marks
  every path that touches an SRAM as an estimate.
* Power. Each SRAM's Liberty gives 2.29 to 2.36 mW over the busiest window
  (run ``drop-e246504``). Sign-off adds the plan's estimates on top: 5 mW for
  each ``fakeram_256x128``, 4 mW for the ``fakeram7_64x256`` and 2 mW for the
  ``fakeram7_128x64``. SRAM power, and the drop with it, is counted high.
* Layout. The GDS of run ``handoff-e246504`` holds each SRAM as an empty cell
  of the macro's name. You must merge the SRAM layouts of your memory source
  into it. DRC and LVS took each SRAM as its LEF pins.
* Simulation. The bench and the netlist runs use the project's own models of
  the three SRAMs in ``tb/models``.

Hand-off views
--------------

``make handoff`` builds these views of both levels into ``build/handoff``,
one folder a level, from a clean checkout.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          the block, with the four slices merged in and the SRAMs as empty
             cells
LEF          outline, pins and obstructions of the block
Liberty      timing view of the block, one file each for the slow, typical and
             fast corners
Netlist      the final netlist of the top, and that of the slice
SPEF         parasitics of the top and of the slice, one file a corner
SDC          constraints of each mode (``func``, ``shift``) and corner, one
             file each, ``LEVEL_MODE_{slow,typical,fast}.sdc`` (for example
             ``mazurka_shift_fast.sdc``)
Manifest     ``manifest.txt``, with the commit that the views were built from,
             the files in which the work tree differed from it, and the size
             in bytes and SHA-256 of every view
===========  ==================================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics, and the corners differ only in their cells.

The hand-off SDCs use standard SDC commands alone and need no helper of the
sign-off tool. The committed constraints count the port budgets from the
registers' mean clock arrival, which such a helper reads off the layout.
``make handoff`` reads them in a session on the final layout at each corner
and writes them out again with every object as a query by name and that
reference as numbers. The header of each file names the commit and the
SHA-256 of the database, netlist and parasitics that it was measured on, and
at the top the slice's timing view too. For each clock it then gives the
mean arrival, the register nearest that mean, and that register's early and
late arrival in ps with the derates of the mode. Every input delay that
counted from that register adds the late arrival to its ``-max`` value and
the early arrival to its ``-min`` value, and every such output delay
subtracts them. The file ends by setting the clocks propagated. Time each SDC
with the netlist and the SPEF of its own corner, since its numbers hold for
that layout alone.

``make handoff-check`` times every level, mode and corner twice on the final
layout, once with the committed constraints and the helper, as sign-off reads
them, and once with the hand-off SDC alone, read in an interpreter that knows
only the standard SDC commands and object queries. An error, a warning, an
unknown command or a query that matches nothing fails the file. The check
then compares the worst setup and hold slack and the worst slack at every
path end from an input or to an output. The two must time the same ends, no
slack may differ by more than 0.01 ps, and the constraints that the timer
writes back out must be the same apart from the values and reference pins of
the port delays. The tolerance covers the references, which are written to
0.001 ps, and the timer's single-precision times.

The release run makes the views and runs this check after sign-off. Run
``handoff-e246504`` made the views from which this page reads, with the
stand-alone SDCs, and its check passed at all 12 levels, modes and corners,
with no slack more than 0.008 ps apart.

What was not checked
--------------------

* Crosstalk. No limit of the specification asks for it, and no timing or
  noise analysis counts coupling. The layout tool's crosstalk repair is
  turned off, because in a trial on the layouts of commit ``c1c4de5`` it
  added 8,244 buffers at the top, 17% more cells (run record Hold cells and
  scan enable).
* Current density. ASAP7's technology LEF gives no ``DCCURRENTDENSITY``, so
  there is no limit to check the supply or signal wires against.
* DRC outside the drawn windows. The sign-off deck drew 42 of the slice's 208
  windows in one draw (run ``signoff-slice-3d37ce7``) and about 66 in two
  (run ``release-1.0``). For the block, each whole run draws 286 of its 1,428
  windows, the same ones on the layouts of release 1.0 and 1.1, and the third
  draw of run ``release-1.1`` (``--seed 3``) added 129, so 415 windows (29%)
  have been checked and 1,013 (71%) have not. Release 1.2's top is a new layout, so
  those draws say nothing of it: on it, the release run's draw and a draw
  with ``--seed 12`` (run ``release-1.2-draw``) checked 422 windows (29.6%),
  with 0 markers judged, and 1,006 (70.4%) have not been checked. Markers of the rules that the
  kit's stock blocks also break are not judged, 18,030 in 11 rules in the
  slice and 241,023 in 15 rules in the block (the same runs), and the SRAMs,
  which have no layout, were not checked inside.
* Metal density. No metal fill is inserted, and no density rule was checked.
* Antenna. The kit has no antenna rules.
* LVS at device level. The kit has no LVS deck. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device. Inside the block
  it traced each slice to its pins only, and the slice's own run covers the
  slice.
* The share of each bump in the block's current, and current through the
  vias of the grid.
* The slice clock pin arrivals at TT, which the layout does not report.
* Flat timing at TT. The flat timing of both levels ran at SS and FF only
  (run ``checks-e246504``).

Open items
----------

* The final netlists hold 6,046 hold cells in the top and 1,099 in the slice
  (hold census of the layouts of commit ``c1c4de5``, run record Hold cells
  and scan enable). The largest share, 2,967 in the top and 523 in the
  slice, pads the input paths. The port budgets count from a reference
  register, which the timer takes early at hold while it takes the capturing
  register late, so the derates of the two clock paths, about a tenth of the
  mean clock arrival (section Clocks), stand against the specification's
  minimum delay of 0 ps. Another 1,272 in the top pad the SRAM inputs,
  because each SRAM clock pin hangs on a buffer of its own and is clocked up
  to 21 ps after the mean.
* The LEF shows no M9 bump strap as a pin (section Supply and bump map).
* ``scripts/bump_map.tcl`` takes no offset for the bump array.
