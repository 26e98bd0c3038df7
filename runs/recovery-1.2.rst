Area, power and hold recovery for release 1.2
==============================================

Release 1.2 builds both levels anew from the patched sources of release 1.1,
to take out area, power and hold cells at the same function and with the
top's abstract unchanged. Every change below names its cause in the census of
release 1.1 (run record Area and power of release 1.1), and was judged on the
routed layout of ``make r12``. The figures in this record are the layout's
own: hold cells are the cells named ``hold*`` in the final netlist, area is
the placed standard-cell area without fill and taps, and slack is the flow's
final report at SS. The power figure is sign-off's (``--only power``). None
of these runs is a sign-off of release 1.2.

Causes
------

The census of release 1.1 gave four causes that the flow can change:

* Flops are 54% of the standard-cell area and 53% of its power. Of the
  slice's 8,505 registers, 4,065 have an enable, and of the top's 10,277,
  3,623. Synthesis built each enable as a multiplexer in front of a flop
  that is clocked every cycle.
* The clock trees draw 8.6 mW of the 38.0 mW of standard cells. The slice's
  root was padded to 250 ps, and its 25 ps skew bound cost balancing
  buffers.
* Hold cells number 1,099 in each slice and 6,032 in the top. Most pad the
  inputs. A port budget counts from the registers' mean clock arrival, and at
  hold the timer takes that reference early (derate 0.95) and the capturing
  register late (1.05) with no reconvergence credit. At the top, with a mean
  arrival of 272 ps at FF, that costs 27 ps on every input before the 8 ps of
  uncertainty.
* The SRAMs' clock buffers hung on the leaf's input net, so an SRAM was
  clocked with the registers that write it, and its inputs were padded: 1,272
  cells in the top.

Changes
-------

Synthesis now gates the clocks of registers that share an enable
(``SYNTH_CLOCK_GATE``, an RVT ``ICGx3``). In the slice 299 gates serve 3,965
register bits, and the synthesized area with the SRAMs fell from 10,263 to
9,868 um2. The gates' test enable is joined to ``scan_en`` in the scan swap
stage, so every register shifts. eqcheck proves the gated slice equal to the
RTL with the job of release 1.0.

The slice's root is not padded, its skew bound is 40 ps and the tree builder
may spend 30 ps of it on purpose where that takes hold cells out. Each SRAM's
clock buffer hangs one level above the leaf, so the SRAM is clocked ahead of
the registers that launch its inputs. Registers of the slice whose data comes
from input ports alone are clocked 30 ps ahead of their leaf at SS, on a
buffer of their own driven from the branch, where a buffer above the leaf
allows it (129 of 1,156 registers; the rest sit behind clock gates). The
top keeps a 15 ps skew bound and leads no input register, because both
raised its hold cells (table below).

Runs
----

The slice's runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Area (um2)
     - Setup at SS (ps)
   * - release 1.1
     - none
     - 1,099
     - 5,738.6
     - +105.7 (sign-off)
   * - slice a
     - clock gating, no root pad, skew bound 15 ps, SRAM clocks one level up
     - 798
     - 5,413.7
     - +114.7
   * - slice b
     - a, and input registers one buffer above their leaf
     - 1,155
     - not counted
     - +54.5
   * - slice c
     - a with a skew bound of 40 ps and 30 ps on purpose
     - 794
     - 5,315.2
     - +125.8
   * - slice d
     - c, and input registers 30 ps ahead by their branch's arrival
     - 677
     - 5,301.7
     - +109.3
   * - slice e
     - d with a hold margin of 2 ps in place of 5
     - 702
     - 5,304.9
     - +109.5
   * - slice f
     - d, and the input registers behind clock gates led with their gate
     - 954
     - 5,321.8
     - +115.9
   * - slice g
     - d with no hold repair on the global routes
     - 781
     - 5,315.5
     - +108.4

The top's runs, each on the slice named:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Area (um2)
     - Setup at SS (ps)
   * - release 1.1
     - none
     - 6,032
     - 7,273.1
     - +123.8 (sign-off)
   * - top a, slice a
     - clock gating, skew bound 15 ps, SRAM clocks one level up
     - 3,324
     - 6,828.2
     - +162.5
   * - top b, slice d
     - a with a skew bound of 40 ps and 30 ps on purpose, input registers
       45 ps ahead
     - 4,704
     - 6,873.3
     - +81.4
   * - top c, slice d
     - b without the input lead
     - 4,846
     - 6,868.1
     - +85.9
   * - top d, slice d
     - a
     - 3,634
     - 6,857.2
     - +113.8
   * - top e, slice d
     - d with the pins at release 1.1's places
     - 4,965
     - 6,900.9
     - +128.4
   * - top f, slice d
     - e with the SRAM clocks two levels up
     - 4,282
     - 6,932.9
     - +139.0
   * - top g, slice g
     - f with no hold repair on the global routes
     - 2,858
     - 6,759.6
     - +157.9

Slice g and top g are the settings of release 1.2. A rebuild gives the
same slice, DEF for DEF, but the top's hold cells moved between 3,324 and
3,634 with the slice's views (top a and top d). Runs a to d placed the top's
pins anew, which moved them away from release 1.1's abstract. Top e keeps
every pin where release 1.1 has it, as the abstract must stay the same, and
the clock port went back 24 um west. Its hold cells rose to 4,965, with 809
on the SRAM inputs, and clocking the SRAMs two levels above their leaf (top
f) took that class to 208.

The one-buffer lead of slice b moved its registers only 5 to 8 ps, because
the new buffer drives a whole leaf's registers from a longer wire, and setup
lost 60 ps. Slice d picks the tap by arrival instead. Leading registers
makes the paths that they launch early, so their loads need hold cells in
turn. In slice f, where 1,156 registers were led, that outweighed the gain,
and at the top (top b) the register to register class rose from 550 to 1,731
cells. A hold margin of 2 ps (slice e) changed the count by less than the
spread between runs.

Half of top f's hold cells (2,103 of 4,282) were added by the hold repair
of the global-route stage, on the global routes' parasitic estimate. After
extraction every dot-product input of top f kept at least 42.9 ps of hold
slack at FF, in mode ``func`` and in mode ``shift``, and 106 ps at SS, so
the estimate had padded them some 40 ps too far. With hold repaired only
after the tree and on the extracted routes (top g), the top's hold cells fell
to 2,858 and its SRAM inputs to one. In the slice the same change took the
count from 677 to 781, since the routed repair padded 438 ends that the
estimate had left alone. Both levels take the setting, which is the pair
that was built and measured together.

Hold census at FF, mode ``func`` (``scripts/hold_census.tcl``), of release
1.2's settings against release 1.0's layout, whose census is in run record
Hold cells and scan enable. The counts are the hold cells on the worst path
of each end. Release 1.1's top has 6,032 hold cells in its netlist, since the
ECO removed 14 and added none.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.0
     - Slice g
     - Top 1.0
     - Top g
   * - inputs to registers and clock gates
     - 528
     - 420
     - 3,041
     - 1,576
   * - register to SRAM input
     - 216
     - 133
     - 1,272
     - 1
   * - register to register D
     - 261
     - 148
     - 1,253
     - 724
   * - scan hops (SI)
     - 94
     - 78
     - 303
     - 276
   * - slice outputs to registers
     -
     -
     - 159
     - 40
   * - registers to outputs and clock gates
     - 0
     - 0
     - 0
     - 241
   * - total on worst paths
     - 1,099
     - 779
     - 6,028
     - 2,858
   * - total in the netlist
     - 1,099
     - 781
     - 6,046
     - 2,858

The inputs stay the largest class at both levels. Nearly every input port
needs one delay, because at hold the timer takes the reference register
early and the capturing register late, with no reconvergence credit, and
that 10% of a 120 ps tree in the slice (260 ps in the top), with the 8 ps of
uncertainty, exceeds a port buffer's delay. The top's outputs to the
dot-product array and the memory network now carry 241 cells, although
their worst paths would keep 46 ps of hold slack at FF without them. They
were padded for another scene or for an earlier state of the layout, which
these runs did not trace.

Power
-----

Sign-off's power check (``--only power``) on slice c gave 34.189 mW and on
slice g 34.249 mW in all, against 35.980 mW in release 1.1. The SRAMs' share
is the same estimate in each (29.262 to 29.279 mW), so the slice's standard
cells fell from 6.701 to 4.987 mW in slice g (26%). The top's power check on
top g stopped at its end, because the slice's report was not where the
configuration names it. Its instance table was written before that, and its
standard cells sum to 10.179 mW, against 11.205 mW in release 1.1: flops 4.450
(5.729), clock tree 2.771 (2.671), clock gates 0.224 (0.029), hold cells 0.232
(0.429) and the rest 2.502 (2.346). The whole design's standard cells draw
30.1 mW against 38.0 mW, 20.7% less. The top's clock tree draws more than
before, since its 15 ps skew bound needs 677 buffers.

The slice's outline at its starting utilization
-----------------------------------------------

Slice g kept release 1.1's outline, 155.088 x 124.2 um, and started at a
utilization of 51.8%, since clock gating took cells out of the netlist that
had sized it. The statement of work asks 54%, and CI's floorplan check
failed on it. The specification's limits bound the slice's die area from
above (at most 19,262 um2), so a narrower slice stays within them. Slice h
takes its width from the starting utilization again, as releases 1.0 and 1.1
did: 149.040 x 124.2 um, 53.9%. The top keeps release 1.1's die, 831.6 x
166.32 um, since its abstract must stay the same.

Built at commit ``e4cfd4b``'s settings, 8 threads (``make r12``):

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Hold cells
     - Area (um2)
     - Setup at SS
     - Hold at FF
   * - slice h
     - 149.040 um wide, starting at 53.9%
     - 805
     - 5,329.6
     - +129.6 ps
     - +10.1 ps
   * - top h, slice h
     - release 1.1's die; the top's region takes what the slices leave,
       215.440 um
     - 4,079
     - not measured
     - +163.2 ps
     - +8.1 ps
   * - top i, slice h
     - release 1.1's die and region, 191.248 um in the middle; 12.096 um
       empty at each end of the slices' band
     - 1,142
     - 6,666.1
     - +169.0 ps
     - +6.6 ps

Slice h has 24 more hold cells than slice g (805 against 781), the inputs
to registers 441 against 417: the inputs stay the class that binds, as
before.

In top h the wider region spread the top's logic and moved its macros
apart. Its hold cells rose to 4,079: register to register from 724 to 1,287
cells, slice outputs to registers from 40 to 336, outputs from 241 to 432,
and the spread of the capturing registers' clock from -10..+23 to
-15..+39 ps. Top i keeps release 1.1's region where it was, so that its
macros, logic and tree stand as they were closed, and leaves the slack at
the two ends of the slices' band. Its hold cells fell to 1,142: the inputs
took 1,006, register to register 85, the scan hops 40 and the slice outputs
11. The mean clock arrival at the registers is 249.5 ps at FF, against
266.2 in top g. A rebuild of top g's settings in this session gave 2,858
again, so the fall is this floorplan's, within the spread that record notes
between builds (some 300 cells).

In top h the top's M6 straps ran across the empty ends of the band to the
die's edge, where they became supply pin shapes, and the top's LEF differed
from release 1.1's by 92 M6 rectangles. The power grid stage now builds the
grid around M6 blockages over those ends and takes them off afterwards, so
no strap reaches the edge there; top i's LEF equals release 1.1's
(SHA-256 ``54b48081...``). In releases 1.0 and 1.1 the slices reach the
die's ends, the blockages are empty, and ``make release-1.1`` still gives
the recorded SHA-256 of all six files.

The floorplan and scan checks of slice h and top i passed (``make r12
R12_GOALS="final-check-search_slice final-check-mazurka"``), among them the
channels between the slices (9.936 and 9.888 um) and the M8 straps beside
the slices' M6 straps.

Layouts
-------

.. image:: mazurka-1.2-routed.png
   :alt: Routed top of run top i

.. image:: search_slice-1.2-routed.png
   :alt: Routed slice of run slice h

The routed top of run top i and the routed slice of run slice h
(``make routed-picture-1.2``), the layouts of release 1.2's settings at
commit ``e4cfd4b``. The slices' band is empty for 12.096 um at each end of
the die.

A whole sign-off
----------------

``make signoff`` at commit ``84afd0e`` ran in a clean checkout beside the
locked specification, with an empty build folder, and was stopped after
about an hour to leave the machine to the top's release bars of release 1.1.
Its steps up to then passed: releases 1.0 and 1.1 rebuilt with the recorded
SHA-256 of all six files (1,101 s), the slice and the top of release 1.2 were
laid out (280 s and 453 s), and the top's LEF equalled release 1.1's (step
``abstract``). The slice's sign-off had passed 24 checks (every one but
``gatesim``, ``mutants``, ``drc``, ``levels``, ``goals`` and ``record``) and
failed none when it was stopped. The top's sign-off, flat timing, the drop,
``make verify`` and the censuses did not run.

Open
----

* The slice's hold target is not met: 805 cells in slice h, the release's
  settings, against 550 (``signoff/pending``). Nearly every input port needs
  one delay, and 1,027 of the 1,156 input registers sit behind clock gates,
  where the lead does not reach. The best slice of these runs (slice d, 677)
  repairs hold on the global routes, which the top cannot afford.
* Top i's 1,142 hold cells come from a floorplan change made for the slice's
  utilization, not from a change aimed at hold; how much of the fall from
  2,858 is that floorplan's and how much the spread between builds was not
  traced.
* Hold repair also sized some port buffers as delay cells (``HB*``). They keep
  their port buffer's name and are counted as repair buffers, not hold cells.
* The top's hold cells vary by some 300 between builds of the same settings
  with other slice views (top a and top d).
* The top's power is summed from the instance table of a check that did not
  finish. The whole sign-off of release 1.2 gives the checked figure.
* These runs used the layout's own figures, and release 1.2 has no whole
  sign-off yet. The release run gives sign-off's.
