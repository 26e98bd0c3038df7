Placement of both levels
========================

Run ``place-6cd2f0a``: ``make THREADS=4 place top-place check equiv`` in a
clean checkout of commit ``6cd2f0a``, 2 min 40 s. Setup is at SS (0.63 V,
100 C) in mode ``func`` with 40 ps of uncertainty, 5% derate, placement
parasitics and ideal clocks. The slice was placed first, and the top placed
its LEF and slow timing view four times.

=====================================  ==================  ==================
Figure                                 ``search_slice``    ``mazurka``
=====================================  ==================  ==================
Cells at first synthesis               31,240              34,481
Cells placed (with scan, taps, fixes)  33,521              44,689
SLVT share of placed cells             5.1%                5.9%
Starting utilization (cells, macros)   53.9%               (no target)
Outline                                155.952 x 124.2 um  831.6 x 166.32 um
Worst setup slack                      +76.9 ps            -16.3 ps
Total negative slack                   0                   -32.3 ps
Worst hold slack (ideal clocks)        +7.2 ps             +6.6 ps
=====================================  ==================  ==================

The placed slice netlist was proved equal to the RTL with ``scan_en`` held
low. The check of the floorplan and scan targets passed every item at both
levels (utilization, halos, pin sides, macro orientation, routing layers,
channel widths, corridor track use, chain count and ends, the ``scan_en``
tree and the SLVT share)::

    check: scan chain count: pass (4 of 4 chains end at their scan_out, by clock clk 3 csr_clk 1, target clk 3 csr_clk 1)
    check: SLVT share: pass (5.9% of 44689 cells)
    check: 0 failed

The two worst paths of the top are in the cache, from the line stream engine
to the tag address (-16.3 ps, 24 cells) and from the read issue register to
``m_axi_araddr`` (-11 ps). Both are within the 60 ps that this stage allows,
and both are listed for the RTL.

What decided the layout
-----------------------

These runs came before the one above, on the working RTL of their time, so
their figures compare runs rather than single changes.

Scan ports of the east slices. With the slice's first timing view, the top
missed by 487 ps on paths that are only buffers::

    viol    4   -487.4 u_slice3/scan_out[*] -> scan_out[*]
    viol    4   -357.8 u_slice2/scan_out[*] -> scan_out[*]
    viol    4   -330.6 scan_in[*] -> u_slice3/scan_in[*]

Each slice chain ran straight to the west pins, about 720 um from
``u_slice3``, against the 0.53 ns that the 0.68 ns port budget leaves. Two
plain registers now stand on each side of every slice chain, placed along
the corridor and kept off the top's own chains. These paths then met.

Slice height. At 113.4 um the slice came out 170.6 um wide, and the 5:1 die
needed corridors of 32.7 um where their wires need 20.8 um. At 124.2 um (23
strap pitches, the 84 um macros and rows of 20 um above and below them):

==========================  ===========================  ===========================
Figure                      slice 113.4 um high          slice 124.2 um high
==========================  ===========================  ===========================
Slice core                  170.6 x 113.4 um             155.952 x 124.2 um
Die                         893.8 x 178.7 um             831.6 x 166.32 um
Corridors                   32.67 um, 23% and 33% used   21.06 um, 36% and 56% used
Slice placed worst slack    -16.0 ps                     +76.9 ps
==========================  ===========================  ===========================

Ends of the top's chains. The stitcher walked each slab of flops east and
back, so the middle chain ended 350 um from its ``scan_out`` pin (-127.8 ps
from ``g_side[*].u_side_bus.line_ids`` to ``scan_out``). The six westmost
flops of each clock are now set aside as chain ends, and no chain path fails.

Query results. ``qres_data`` left the slices' south edge, ran west along the
south corridor and came back to pins in the north corridor (-32.6 ps). The
``qres_*`` pins, with the register port, moved to the south corridor, which
took the top from -32.6 ps and -152.4 ps of TNS to -16.3 ps and -32.3 ps.

Not checked at this stage: hold at FF, clock trees (the slice's timing view
has ideal clocks and placement parasitics, so the insertion-delay balance of
the slice clock pins is untested), and routing.
