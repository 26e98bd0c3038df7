First full pass: clock trees, routing and sign-off
==================================================

Both levels were taken from the frozen RTL (commit ``09b6891``) through clock
trees, routing, ECO, streaming and per-corner views with ``make slice-route
top-route handoff``, four threads a run. Both levels built in 4 min 53 s.

Slice sign-off
--------------

Run ``signoff-slice-7bfd9be``: ``signoff run signoff/search_slice.toml
--record`` on the layout of commit ``7bfd9be``, 23 minutes::

    PASS  slack        36 of 36 items passed, 388 s
    PASS  routing      6 of 6 items passed, 1017 s
    PASS  gatesim      24 of 24 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1392 s
    SIGNOFF PASS search_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ==========  ==========  ==========
Worst slack (ps)             SS          TT          FF
===========================  ==========  ==========  ==========
``func`` setup               +121.2      +207.8      +248.3
``func`` hold                +24.0       +14.6       +6.7
``shift`` setup              +7,671      +7,758      +7,798
``shift`` hold               +24.0       +14.6       +6.7
===========================  ==========  ==========  ==========

The slice has 30,812 cells at synthesis and 35,413 placed, 1.9% of them SLVT,
a final utilization of 59.8% from a starting 53.9%, a clock tree of 223 ps
with 13.1 ps of skew and a 34.9 ps clock slew at TT, 35.3 mW, and a static
drop of 0.218% against its 0.6% share. The kit has no antenna rules, so that
check had nothing to judge.

What decided the layout
-----------------------

SRAM clock pins. An SRAM clock pin loads about 40 times a register's, and on
a leaf net it slowed that leaf and left the SRAMs 46 ps behind the
registers. Each SRAM now hangs on a buffer of its own, driven from the input
of a leaf buffer, within the registers' spread.

Slice insertion delay. The tree moved by 20 to 30 ps between placements, so
the stage pads the root with buffers up to a mean register arrival of 250 ps
at SS. The slice views state 214 to 240 ps at SS, and the top tree reaches
the slice clock pins at 207 to 256 ps.

Pins against the supply straps. The first slice route ended with 57
violations, every one on the north or south edge next to an M5 strap pair,
whose via stacks leave M4 pads where a pin's access wire must go. The pins
now keep 0.2 um clear of each strap pair, and the router finished with none.

The slice abstract. Its blockage covered the whole slice on each layer, pins
included, and every access to a slice pin shorted with it (2,242 violations
at the top, then 852 with a notch around each pin). The notched pin layer
also gets the least M5 width as its design-rule width, and the top router
then finished with none in 17 s.

``scan_en`` in the layout stages. With ``scan_en`` free, so that hold in
shift is repaired, it was timed as a 680 ps input at the 1.25 ns clock to
every scan flop, and repair strung inverter chains on it (-167.4 ps and
-359 ns of TNS at global route). Setup from ``scan_en`` is not timed in the
layout stages, and sign-off's constraints are unchanged (+125.5 ps, TNS 0).

Flat timing
-----------

``make flat`` times both levels' final netlists together, with each slice
placement's parasitics read at its own path, on the layout before the last
change of the top's supply straps. Every item passed::

    flat: func SS setup wns 90.2 ps: pass
    flat: func SS hold wns 26.1 ps: pass
    flat: func FF setup wns 315.8 ps: pass
    flat: func FF hold wns 8.2 ps: pass
    flat: shift SS hold wns 26.1 ps: pass
    flat: shift FF hold wns 8.2 ps: pass

Not checked: the static drop of each slice placement at 1.25 times peak
power fed from the bumps (see the top's run), current density, and crosstalk,
which no limit asks for and which the flow's repair does not address.

Own checks on the final netlists
--------------------------------

Run ``verify-cf15c05``: ``make verify`` on the final netlists of both
levels. Every check passed::

    budgets: cache hit without contention within 8 cycles, at most 8 (13 hits timed)
    budgets: merge_probe_cycles is 36, at most 40
    bist: search_slice stuck: BIST_FAIL 00100020, as expected (3 s)
    bist: mazurka none: BIST_FAIL 00000000 00000000, as expected (24 s)
    bist: mazurka stuck: BIST_FAIL 00100020, as expected (19 s)
    scan: mazurka: all 20 chains shift

The four-state reset run found every control output known after a power-up,
a core reset and a register-port reset, on the RTL and on the netlists. The
hit budget is met with no margin, and only hits with nothing else in flight
are timed (13 of them). The BIST fault run sticks a bit in two of the 22
memories, so the fail bits of the other 20 are never seen to rise.

Top sign-off
------------

Run ``signoff-mazurka-prefreeze`` judged the routed top built from the RTL
just before the freeze. Timing passed at every corner in both modes (setup
+171.8 ps and hold +4.9 ps at worst), and so did routing, LVS, power and the
mutants. It failed the lists of unread inputs, constant outputs and clock
crossings, which the configuration now carries with their reasons, the
gate-level runs from random starts, which stopped on RTL assertions before
the first reset (now gated by a reset), 15 markers of the M9 width rule
(straps now 1.6 um wide), and a static drop of 37%, because the top was fed
over its M8 pins with no feed points named.

Run ``signoff-mazurka-cf15c05``, with the bumps as feed points, was still
running when these figures were committed::

    PASS  crossings    7 of 7 items passed, 348 s
    PASS  slack        36 of 36 items passed, 556 s
    FAIL  gatesim      12 of 24 items passed, 689 s
        fail final/test=backpressure: fails from seed1, seed2, seed3: %Error: slice_batch_packer.sv:235: Assertion failed in mazurka_tb.dut.u_u_slice1.u_batch_packer: return for a batch slot not in flight
    FAIL  ir           0 of 2 items passed, 1807 s
        fail drop/VDD: 2.5859 % (at most 1.8), 18.1 mV at u_slice3 (754.032, 84.357)
        fail drop/VSS: 2.7806 % (at most 1.8), 19.5 mV at u_cache.g_data[0].u_data.u_macro (330.524, 82.416)
    PASS  lvs          7 of 7 items passed, 1982 s

The gate-level failure is on the final netlist from every start, so it is
not only the power-up state of an assertion; its cause is not found. The drop
needs a denser M9 and M8 grid over the top region and the east slices. DRC
was still running; a probe of the latest layout found 8 markers of M4.S.2
inside ``u_slice2`` beside the pins of its queue bank B.
