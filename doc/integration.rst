Mazurka-GSS integration notes
=============================

Mazurka-GSS (``mazurka``) is one graph-search scheduler of the accelerator,
delivered as a hard block that fills a strip between its dot-product array and
the memory network. The block is a 5:1 rectangle of 831.6 by 166.32 um, fixed
at RTL freeze. The long south edge abuts
the dot-product array, the long north edge faces the memory network, and the
west edge takes the host queue manager, the register port and scan. The
formats and protocols at the ports are specified in the interface
specification, and the floorplan is derived in the plan, section Floorplan.

Pins
----

Each output is driven from a register and each input goes to a register,
with only buffers between. The ranges below are those of the routed block
(layout of commit ``bc1145a``), with the origin at the lower-left corner
of the die.

=====  ======================================  ======  ======================
Edge   Ports                                   Layer   Range (um)
=====  ======================================  ======  ======================
South  ``dret_*``                              M5      x 320.3 to 511.2
South  ``dreq_*``                              M5      x 378.0 to 452.4
South  ``clk``, ``rst_n``                      M5      x 320.8 and 371.0
North  ``m_axi_*``                             M5      x 320.3 to 511.2
West   ``qcmd_*``                              M4      y 145.7 to 152.0
West   ``qres_*``                              M4      y 3.4 to 9.6
West   ``scan_*``                              M4      y 9.7 to 13.5
West   ``csr_*``, ``csr_clk``, ``csr_rst_n``   M4      y 13.6 to 20.9
=====  ======================================  ======  ======================

No pin stands on the east edge. The block uses all metal layers up to M9
(signals up to M7, and its supply grid on M8 and M9), and you cannot route
over it.

Clocks
------

``clk`` (800 MHz) enters on the south edge and ``csr_clk`` (100 MHz,
asynchronous to ``clk``) on the west edge. In scan shift every clock runs at
10 ns. The block contains four placements of the hardened slice
``search_slice``. Each slice has its own clock tree, built to a target
insertion delay, and the top tree reaches each slice clock pin earlier by
that delay, so the slices are balanced inside the block. You see one clock
pin with the insertion delay of the whole block.

The slice tree is built to a mean register arrival of 250 ps at SS, and the
timing views of the slice state its clock path from the ``clk`` pin: 214 to
240 ps at SS, 162 to 181 ps at TT and 131 to 150 ps at FF, at a clock slew of
20 ps. The top tree reaches the four slice clock pins at 204 to 239 ps at SS,
and the registers of the top at a mean of 442 ps. The timing views of the
block state its insertion delay at ``clk`` in the same way: a mean register
arrival of 442, 332 and 270 ps at SS, TT and FF. The port budgets
below count from the mean arrival of the clock at the registers of the
block, so your tree must bring the clock to the registers of the neighbors
at that arrival, with the latency taken from those views.

Resets
------

``rst_n`` resets the core and ``csr_rst_n`` the register port. Both are
active low and asynchronous at the pin, and each must be held low for at
least four cycles of its clock. What each reset does at the ports is
specified in the interface specification, section Resets. Each reset is
sampled by a two-flop synchronizer, and the core reset reaches the slices
through one more register in the corridor, so the slices leave reset one
cycle after the rest of the core. At power-up the outputs are undefined until
the pin's low level has passed these three stages. These are the
requirements on the neighbors.

* The memory network and the dot-product array must be reset with the core.
  A core reset forgets all outstanding AXI reads and batches. A distance
  return that arrives later with a tag that is not outstanding is dropped
  and counted in ``DROPPED``. A late return whose tag has been issued again
  after the reset, or a late AXI beat whose ID is in use again, would be
  taken as the answer of the new request, and its query would then end with
  a wrong result.
* The host queue manager gets no result for a query that was running at a
  core reset, and must send the command again. After the reset ends,
  ``qcmd_ready`` stays low for about 130 cycles while the cache tags are
  cleared.
* After a register-port reset the host must start a new access. An access
  that the core had already taken completes there, and its answer is
  dropped.

Port timing
-----------

The budget of a port is the part of the cycle given to the neighbor, counted
from the mean clock arrival at the registers of the block. Inputs are timed
with a ``BUFx4_ASAP7_75t_L`` driver and outputs with the load in the table.
Setup is timed at SS with 40 ps of uncertainty, and hold at SS and FF with 8
ps and a minimum delay of 0 ps at all ports.

=======================  ==================  =======  ====
Ports                    Neighbor            Budget   Load
=======================  ==================  =======  ====
``dreq_*``, ``dret_*``   dot-product array   0.50 ns  4 fF
``m_axi_*``              memory network      0.56 ns  8 fF
``qcmd_*``, ``qres_*``   host queue manager  0.68 ns  8 fF
``csr_*``                register host       5.0 ns   8 fF
=======================  ==================  =======  ====

The ``csr_*`` budget is of the 10 ns ``csr_clk`` cycle, and the others of
the 1.25 ns ``clk`` cycle. In scan shift all ports have a budget of 2.0 ns of
the 10 ns cycle. ``scan_en`` must be low in functional mode, because it is
also the test enable of every clock gate. The chains and their bits of
``scan_in`` and ``scan_out`` are given in the plan, section Scan.

Supply and bump map
-------------------

The block has one power domain, with the nets VDD and VSS, and no supply
pin on its edges. It is
fed only from the bumps of the package above it, on a 50 um pitch. Each bump
column carries one net, and the columns alternate VDD and VSS. The bumps land
on M9 straps that run under each column.

The bump map is a file of the project. The power grid scripts write it when
they build the grid, so it always matches the straps, and the sign-off
configuration of the top takes its feed points from it. It is a plain table
with one bump a line and four columns separated by white space.

=======  ===========================================================
Column   Content
=======  ===========================================================
name     bump name
net      ``VDD`` or ``VSS``
x        x of the bump center in um, from the lower-left die corner
y        y of the bump center in um, from the lower-left die corner
=======  ===========================================================

You must place the block so that these positions fall on the bump array of
the package. If the array has another offset at the place of the block, the
grid scripts must be run again with that offset, and the map and the grid
change together.

Hand-off views
--------------

The Makefile of the project builds these views from a clean checkout.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          the block, with the four slices merged in
LEF          outline, pins and obstructions of the block
Liberty      timing view of the block, one file each for the slow, typical and
             fast corners
Netlist      the final netlist of the top, and that of the slice
SPEF         parasitics of the top and of the slice, one file a corner
SDC          constraints of the modes ``func`` and ``shift``
===========  ==================================================================

Open items
----------

Both levels are routed, streamed and signed off (runs
``signoff-slice-bc1145a`` and ``signoff-mazurka-df4af27``), and the views
above are built by ``make handoff``. The RTL was frozen at commit
``09b6891``, which fixes the outline at 831.6 x 166.32 um (138,312 um2) for
the block and 155.088 x 124.2 um for the slice. The one later RTL change, at
commit ``546dadf``, arms the simulation checks after a whole reset and leaves
the netlists unchanged. This item is still open:

* the top has 9,265 hold buffers in its final netlist at commit
  ``bc1145a``, because the input budgets have a minimum delay of 0 ps
  against a clock tree of about 450 ps

Scan chains, counted at the pins of the block, as the scan shift check found
them on the final netlist (run ``verify-bc1145a``):

=====================  ===========  =========  ==================
Bits                   Clock        Length     Data at scan_out
=====================  ===========  =========  ==================
0 to 2, 4 to 6, 8 to   ``clk``      2,131      inverted
10, 12 to 14
3, 7, 11, 15           ``clk``      2,128      as shifted in
16 and 17              ``clk``      3,363      inverted
18                     ``clk``      3,362      as shifted in
19                     ``csr_clk``  125        inverted
=====================  ===========  =========  ==================

Bits 0 to 15 are the chains of the slices, four a slice in order from
``u_slice0``. Each holds 2,124 or 2,127 flops of the slice and four registers
of the top, two on each side of the slice.
