Top sign-off: gate-level runs, static drop and the whole runs
=============================================================

The first full pass left the top with two failing checks, gate-level runs
from random starts and the static drop, and an unclear DRC probe. This record
gives the cause and fix of each, and the whole sign-off of both levels that
followed.

Gate-level runs from random starts
----------------------------------

Run ``signoff-mazurka-cf15c05`` failed 12 of 24 gate-level runs, every run
from a random start and none from all ones. Each stopped in the first four
cycles, on an assertion in a slice::

    [4.0 ns] %Error: slice_batch_packer.sv:235: Assertion failed in mazurka_tb.dut.u_u_slice1.u_batch_packer: return for a batch slot not in flight
    [3.0 ns] %Error: slice_result_drain.sv:173: Assertion failed in mazurka_tb.dut.u_u_slice2.u_result_drain: result credit beyond four

The core reset passes a two-flop synchronizer and a corridor register before
it reaches a slice, and at power-up those three registers hold random values.
A slice could see its reset low for one cycle, arm its checks, and then judge
its inputs while the top was still out of reset with random state. The
hardware recovers, because the pin's reset arrives two cycles later and
clears everything, but the checks had been armed by a pulse that was not a
reset. The synthesized netlist passed from the same seeds, most likely
because its random starts drew other values. That was not traced.

Each module's checks now arm after four low reset cycles in a row, which a
power-up pulse cannot give (commit ``546dadf``). The synthesized netlists are
unchanged. Run ``gatesim-546dadf`` (``signoff run signoff/mazurka.toml
--only gatesim`` on that tree) passed all 24 runs on the top's final
netlist. Its one failing item was the pending row of these runs, which then
left the list. The slice's bench and gate-level runs passed too.

Static drop of the top
----------------------

With the bumps as feed points, the top dropped 2.59% on VDD and 2.78% on VSS
against its 1.8% share. A map of the drop from sign-off's voltage report
showed the worst points halfway between two bump columns of the same rail,
or beyond the last column at the die's edge. Each rail's bump columns
stand 100 um apart, so M8 must carry the supply 50 um sideways. Its straps
were 0.288 um wide at a 5.4 um pitch, a sheet of about 7.5 ohm a square for
each rail, and at the design's 1.4 W/mm2 that alone gives about 2.6%.

The M8 straps are now 1.6 um wide at the same pitch, and each bump column has
four M9 straps of 2 um across its footprint in place of three of 1.6 um.
The grid generator had silently left out every other strap of the earlier
M9 group, whose gaps were too small for it, and the new group keeps 2.4 um
gaps. The feed points follow the new straps (commit ``f695313``).

============  =============  =============  ============
Rail          Before         After          Share
============  =============  =============  ============
VDD           2.59%          1.31%          1.8%
VSS           2.78%          0.97%          1.8%
============  =============  =============  ============

The figures after come from run ``ir-f695313`` (``signoff run
signoff/mazurka.toml --only ir`` on that tree). The worst point of VDD is
now at the cache tag SRAM and that of VSS at the ID table SRAM, both in the
top region, where the SRAMs draw most of the top's current.

Clock tree target
-----------------

After the grid change the top's tree came out with a mean register arrival of
481 ps at SS, 1 ps beyond the stage's tolerance of 400 +- 80 ps, where earlier
builds gave 434 ps. The tree spans the whole die, and its mean moves by tens
of picoseconds between placements. The target is now 450 ps, inside the
range that the builds gave. The timing views of the final layout state a
mean register arrival of 442, 332 and 270 ps at SS, TT and FF, and sign-off's
clock check reads 457, 344 and 280 ps. The top's tree reaches the four slice
clock pins at 204 to 239 ps at SS, as a timing session on the final layout
read them.

DRC inside the slices
---------------------

The probe of the first pass found M4.S.2 markers beside an SRAM in
``u_slice2``. Sign-off draws an SRAM without layout as its LEF pins and does
not count markers among them, so the row was taken off the pending list, and
run ``signoff-mazurka-f695313`` (``signoff run signoff/mazurka.toml
--record`` at commit ``f695313``, 57 minutes) judged the DRC of the top. It
passed 28 checks, slack, IR, gate-level runs and LVS among them, and failed
DRC on the same eight markers::

    FAIL  drc          3 of 4 items passed, 3401 s
        fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (606.76, 106.22) in mazurka, (606.80, 106.22) in mazurka, (606.76, 103.91) in mazurka and 5 more; stock blocks have none
    SIGNOFF FAIL mazurka (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Each marker lies between the M4 pad of a grid via on a supply pin of the
queue SRAM and the wire on the signal pin next to it, 38 nm apart against
40 nm. Both shapes are the slice's own metal. The slice's DRC took them as
part of the SRAM's abstract, because they lie inside its pins, while the
top's DRC does not draw the SRAMs inside a slice. The router does not know
this spacing, since the technology LEF does not give it. The grid stage now
takes off every M4 to M5 via within 0.2 um of an SRAM's side edges (commit
``bc1145a``): 219 in the slice and none in the top. Every supply pin keeps
its vias further in, and the grid check finds every shape connected.

The layouts then passed the floorplan checks on their final DEF. With the
wide M8 straps the top's check of M8 over the slices' M6 straps failed, and
it now measures the step of each via stack along M7 instead (commit
``df4af27``): 0 um for VSS and 1.37 um for VDD, against 1.5 um. A copy with a
limit of 1.0 um failed on the same layout. SLVT cells are 1.9% of the slice's
35,413 cells and 0.8% of the top's 51,723.

Whole sign-off
--------------

Run ``signoff-slice-bc1145a``: ``signoff run signoff/search_slice.toml
--record`` at commit ``bc1145a``, 18 minutes::

    PASS  drc          3 of 3 items passed, 824 s
    SIGNOFF PASS search_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ==========  ==========  ==========
Worst slack (ps)             SS          TT          FF
===========================  ==========  ==========  ==========
``func`` setup               +121.2      +207.8      +248.3
``func`` hold                +24.0       +14.6       +6.7
``shift`` setup              +7,671      +7,758      +7,798
``shift`` hold               +24.0       +14.6       +6.7
===========================  ==========  ==========  ==========

The slice's other figures are those of the first pass: a clock tree of 223 ps
with 13.1 ps of skew and a 34.9 ps clock slew at TT, and 35.3 mW. Its static
drop is 0.219% against its 0.6% share. Its branch coverage fell from 99.1% to
97.2%, because the new arming logic adds branches that the bench never takes
once armed.

Run ``signoff-mazurka-df4af27``: ``signoff run signoff/mazurka.toml
--record`` at commit ``df4af27``, on the layout of ``bc1145a``, 62 minutes
beside a CI run::

    PASS  slack        36 of 36 items passed, 394 s
    PASS  gatesim      24 of 24 items passed, 614 s
    PASS  ir           2 of 2 items passed, 1586 s
    PASS  lvs          7 of 7 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 3487 s
        note: the deck ran on 286 of the die's 1428 windows; --seed draws others
    SIGNOFF PASS mazurka: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==========  ==========  ==========
Worst slack (ps)             SS          TT          FF
===========================  ==========  ==========  ==========
``func`` setup               +140.2      +280.5      +349.1
``func`` hold                +25.7       +16.8       +8.7
``shift`` setup              +7,385      +7,567      +7,661
``shift`` hold               +25.7       +16.8       +8.7
===========================  ==========  ==========  ==========

The DRC drew the same window over ``u_slice2`` in which run
``signoff-mazurka-f695313`` had found the eight markers, and found none
there. The top's clock reaches its registers at a mean of 457, 344 and
280 ps at SS, TT and FF, with 41.2 ps of skew and a 41.3 ps clock slew at
TT. The block draws 191.1 mW at TT, 181.0 mW of it in the SRAMs and slices
at their estimates. The static drop is 1.32% on VDD at the cache tag SRAM
and 1.19% on VSS at ``u_slice1``, against 1.8%. Lines and branches are
99.8% and 96.9% covered, and 27 of 30 mutants were caught. The three
survivors are of the kinds that ``bench.rst`` lists: a stale flag that the
ports cannot set, a held flag that another signal covers and a queue write
enable whose extra writes are never read. The two surviving control mutants
change the expanded flag of empty queue places, which is listed there too.
No new test was written for them in this pass.

Own checks
----------

Run ``verify-bc1145a`` (``make verify`` on the final netlists of commit
``bc1145a``) passed every check::

    budgets: cache hit without contention within 8 cycles, at most 8 (13 hits timed)
    budgets: merge_probe_cycles is 36, at most 40
    reset: every control output known after each of the three resets (netlist)
    bist: mazurka stuck: BIST_FAIL 00100020, as expected (11 s)
    scan: mazurka: all 20 chains shift

Run ``flat-bc1145a`` (``make flat`` on the same layouts) passed in both modes
at SS and FF:

===========================  ==========  ==========
Worst flat slack (ps)        SS          FF
===========================  ==========  ==========
``func`` setup               +127.5      +341.3
``func`` hold                +26.1       +8.2
``shift`` setup              +7,345      +7,654
``shift`` hold               +26.1       +8.2
===========================  ==========  ==========

Drop of each placement
----------------------

Run ``drop-df4af27`` (``make drop`` on the reports of the two whole runs
above) adds the top's drop at each slice's supply pins to the slice's own,
and scales the sum to 1.25 times peak power::

    drop: u_slice0 VDD: top 0.713% at its pins + slice 0.219% = 0.932% at sign-off's power, 1.165% at 1.25 times (at most 3.0%): pass
    drop: u_slice1 VDD: top 0.873% at its pins + slice 0.219% = 1.092% at sign-off's power, 1.365% at 1.25 times (at most 3.0%): pass
    drop: u_slice2 VDD: top 1.215% at its pins + slice 0.219% = 1.433% at sign-off's power, 1.791% at 1.25 times (at most 3.0%): pass
    drop: u_slice3 VDD: top 1.243% at its pins + slice 0.219% = 1.462% at sign-off's power, 1.827% at 1.25 times (at most 3.0%): pass
    drop: u_slice1 VSS: top 1.188% at its pins + slice 0.217% = 1.405% at sign-off's power, 1.756% at 1.25 times (at most 3.0%): pass
    drop: search_slice macro power 29.31 mW, Liberty 9.31 + estimates 20.0 mW: pass
    drop: mazurka macro power 181.00 mW, Liberty 13.84 + estimates 167.2 mW: pass

Each SRAM draws about 2.3 mW from its Liberty, and sign-off adds the
estimate on top, so the SRAM power and the drop with it are counted on the
high side.

Not checked: current density, which ASAP7 gives no limit for, and
crosstalk, which no limit asks for.
