Counter-clear ECO
=================

Release 1.1 lets the driver clear each statistics counter with a register
write (interface specification, section Register port, subsection Clearing a
counter). The chip around the block is placed and routed, so the change is
made as a functional ECO on the routed top of release 1.0, and the frozen
RTL, testbench and layout scripts stay as they are. ``make`` still rebuilds
release 1.0 cell for cell, and the slice is not touched.

The change
----------

``eco/counter_clear/rtl.patch`` adds six write decodes to ``mz_regs`` and puts
each counter's clear ahead of its count, so that a clear wins over a count in
the same cycle. ``eco/counter_clear/tb.patch`` adds the new checks to the
bench. ``make eco-sources`` copies the frozen sources and applies both
patches in ``build/eco/counter_clear/src``. The change adds no flop, so the
scan chains, the clock tree and the scan shift run are those of release 1.0.

The ECO stage
-------------

``make eco-route`` runs these steps from the routed database of release 1.0:

#. Synthesis of the patched RTL with the top's script and settings of release
   1.0.
#. ``scripts/eco_cones.py`` walks back from the data pin of each of the 192
   counter registers (``eco/counter_clear/registers.txt``) through the
   patched netlist to registers, macros and ports. The cones hold 750 cells.
   Register names match between the netlists, gate and net names do not.
#. ``flow/counter_clear.tcl`` copies the cones into the routed database under
   new names, moves each register's data pin onto its new cone, and sweeps
   back from the old data nets every gate that drives nothing any more. It
   takes the fillers out, starts each new cell at the mean place of the cells
   that it joins, and legalizes the new cells with every start cell locked.
   Setup, hold and slew are repaired with every start cell and every start net
   whose pins did not change held as they are. The nets whose pins changed
   are routed again incrementally, the rows are filled again, and the routed
   wires are extracted and repaired once more.
#. The final, GDS and abstract stages of release 1.0 run in the ECO's build
   folder, ``build/eco/counter_clear``, where the slice's views are those of
   release 1.0.

The sign-off configuration ``signoff/mazurka_counter_clear.toml`` includes the
top's locked limits unchanged. Its ``[frozen]`` table starts from the routed
DEF of release 1.0 and keeps ports, pins, pin order, outline, clock tree and
placement. The cells that the stage swept are listed as exceptions, each
with the one reason of the table, in
``signoff/mazurka_counter_clear.swept.toml``, which ``make eco-swept`` writes
from the stage's report. Its goals are no start cell moved and at most 1,500
cells added, twice the 750 cells of the cones.

Figures
-------

The ECO stage (run ``eco-bdbad88``) and its sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the changed registers' cones of the patched netlist
     - 750
   * - Cells added (``cells_added``), goal at most 1,500
     - 754: the 750 copied cells and 4 repair cells
   * - Cells removed (``cells_removed``)
     - 639: 606 gates of release 1.0's cones, 14 hold cells and 19 repair
       cells
   * - Cells resized, cells moved (goal 0)
     - 0, 0
   * - Nets routed again (``nets_rerouted``)
     - 1,702 by sign-off's count, of which 983 had a pin changed
   * - Router violations after the ECO, antenna violations
     - 0, 0
   * - Time of the ECO stage, 8 threads
     - 64 s (76 s with 4 threads)

Sign-off's worst slack before the ECO (release 1.0's top, run
``signoff-mazurka-e246504``, whose layout the release rebuilt cell for cell)
and after it (run ``signoff-eco-0546b4a``, the ECO's configuration without
DRC, mutants, gate-level simulation and faults), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` SS
     - +125.9
     - +123.8
     - +19.0
     - +19.0
   * - ``func`` TT
     - +263.7
     - +263.0
     - +11.8
     - +11.8
   * - ``func`` FF
     - +336.5
     - +336.5
     - +6.0
     - +6.0
   * - ``shift`` SS
     - +5,961
     - +5,958
     - +19.0
     - +19.0
   * - ``shift`` TT
     - +6,617
     - +6,615
     - +11.8
     - +11.8
   * - ``shift`` FF
     - +6,965
     - +6,964
     - +6.0
     - +6.0

The worst setup path is now one of the new cones, the carry chain of
``MERGES`` from ``u_regs.merges[0]`` to ``u_regs.merges[31]``. The layout
tool's own extraction gave it +95.0 ps at SS. Power at the workload's
busiest window is 195.05 mW, as before, and the patched netlist has 187 more
cells than release 1.0's (34,479). 768 more endpoints lie under the
register port's crossing exceptions, because every counter now reads the
port's address and write flag.

Drop of each slice placement at 1.25 times peak power (``make drop`` on
the same run), with the limit of 3%:

.. list-table::
   :header-rows: 1

   * - Placement
     - VDD
     - VSS
   * - ``u_slice0``
     - 1.199%
     - 1.183%
   * - ``u_slice1``
     - 1.403%
     - 1.841%
   * - ``u_slice2``
     - 1.838%
     - 1.463%
   * - ``u_slice3``
     - 1.875%
     - 1.719%

These are the figures of release 1.0: the new cells draw too little to move
the drop at the stated precision.

Verification
------------

* ``equiv`` proved the ECO's final netlist equal to the patched synthesis
  (10,277 registers, 430 outputs, 1,979 macro inputs), and ``rtl`` proved it
  against the patched RTL, both with ``scan_en`` at 0.
* The patched bench passed its twelve runs on the patched RTL, and
  ``gatesim`` passed all 24 runs on the patched synthesis and on the final
  netlist.
* Coverage of the patched design: 99.8% of lines (1,882 of 1,886) and 97.0%
  of branches (769 of 793), with every line and branch of ``mz_regs``
  reached.
* Mutants: 28 of 30 and 18 of 20 control mutants caught, the same survivors
  as in release 1.0. The draw put no mutant in the new clear logic, so nine
  faults in ``eco/counter_clear/faults`` plant mutants there (a clear lost,
  two clears swapped, a clear of the wrong counter, a clear from
  ``MERGE_MAX``, a count that wins over its clear in two counters, a clear
  that needs nonzero data, and the count of the clear's own cycle kept in two
  counters). Sign-off's ``faults`` check saw the bench fail on the first
  seven and the directed bench on the last two (run ``signoff-eco-0546b4a``,
  1,191 s).
* ``make verify-counter-clear`` passed on the patched RTL and on the final
  netlist: full counters read 0xFFFF_FFFF and clear to 0, and a count one
  edge before, at and one edge after a clear's take gives the count, 0 and
  the step.
* ``make verify`` (budgets, reset, BIST of all 22 SRAMs, scan shift), flat
  timing and the floorplan and scan checks passed on the ECO's layout.

What was not checked
--------------------

* The faults of the clear's own cycle are invisible at the ports, so only the
  directed bench, which reaches into the design, catches them.
* A ``MERGE_MAX`` that a write zeroes for one cycle was tried and caught by
  nothing, because the register takes the slices' longest merge again in the
  next cycle. It has no fault entry.
* Crosstalk, as in release 1.0.
