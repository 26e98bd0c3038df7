Counter clear of release 1.1: verification
==========================================

From release 1.1 a write to ``DISTANCES``, ``MERGES``, ``HITS``, ``MISSES``,
``DROPPED`` or ``AXI_ERRORS`` clears that counter, as the Mazurka-GSS
interface specification gives in section Register port, subsection Clearing
a counter (release 1.1). The frozen sources of release 1.0 are not changed.
``rtl.patch`` holds the change to the RTL and ``tb.patch`` the change to the
sign-off bench, and both apply with ``patch -p1`` to a copy of the sources.
The reference model has the counters of both releases, and a directed bench
in ``tests/`` checks what the ports cannot show.

Checks of the sign-off bench
----------------------------

``tb.patch`` changes ``tb/mazurka_tb.sv`` alone. It keeps the twelve runs of
``design.json``, adds no plusarg, and leaves the ``workload`` run as it was,
so its ``FIGURE`` lines are those of release 1.0.

A clear is taken at one ``clk`` edge between the first edge after the rise of
``csr_req`` and the last edge before the rise of ``csr_ack``, and a counter
counts an event at most 8 ``clk`` cycles after it. The bench keeps the total
of each counter's events at every edge and checks every read after a clear
against the least and the greatest count that these edges allow:

* ``DISTANCES``, ``MISSES``, ``AXI_ERRORS`` and ``DROPPED`` count transfers
  that the bench sees at the ports (returns, read addresses, last beats of
  failed reads and stray returns). A read may count every event after the
  edge 8 cycles before the clear's request up to the read's acknowledge, and
  must count every event from the clear's acknowledge to 8 cycles before the
  read's request.
* ``MERGES`` and ``HITS`` count merges and lookups, which the ports do not
  show. Both end before the result header of their query, so at most the
  merges (marking passes included) and the expansions of the queries whose
  header left after the edge 8 cycles before the request, or that still run,
  are counted. Once no query is left, ``MERGES`` must also count every return
  taken after the acknowledge. ``HITS`` has no lower bound.

A counter that was not cleared since the last core reset is checked exactly
as in release 1.0. The table gives the new checks by run.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of the counter clear
   * - ``random +seed=7`` and ``+seed=11``
     - Clears of all six counters while the first three quarters of the
       commands run, DISTANCES and MERGES twice as often as the others, each
       read back at once, with write data 0, all ones or random. A stray
       return follows each clear of ``DROPPED``. The last clear of each
       counter is checked again at the end of the run
   * - ``errors``
     - ``AXI_ERRORS`` cleared while a failing read is in flight. With the
       queries done and ``STATUS`` bit 5 set by a refused BIST start, writes
       of 0, all ones and random data to ``ID``, ``CORE``, ``STATUS``,
       ``BIST_FAIL``, ``MERGE_MAX`` and to six unmapped addresses, after
       which all 14 registers must read as before. Then the six counters are
       cleared one at a time in address order with data 0, and after each
       clear all six, ``MERGE_MAX`` and ``STATUS`` are read: a counter reads
       0 once cleared and keeps its value until then. The short results run
       again with a stray return, so that every counter counts, and the six
       are cleared in reverse order with data all ones
   * - ``core_reset``
     - ``HITS`` cleared right after the single hit with no traffic, which
       must give 0. A clear of ``DROPPED`` started 20 cycles into a core
       reset, whose acknowledge must come after the reset ends, with a
       stale return after the reset
   * - ``register_reset``
     - Two register-port resets cut a clear while queries run, one at the
       rise of ``csr_req`` (``MISSES``) and one four ``csr_clk`` cycles into
       the access (``DISTANCES``). Neither may be acknowledged, and each
       counter must hold either its count without the clear or a count within
       the clear's bounds, with the take before the end of the reset
   * - ``bist``
     - ``DISTANCES`` and ``MERGES`` cleared while BIST runs, each reading 0,
       ``STATUS`` with BIST still running and no other bit, and
       ``BIST_FAIL`` 0 when BIST ends

In the ``errors`` run, release 1.0 wrote ``DISTANCES`` as a read-only
register and expected it unchanged. That write is a clear now, so it is gone,
and the quiet clears stand in its place.

Directed bench
--------------

A counter at 0xFFFF_FFFF and a count in the cycle of the clear cannot be made
through the ports, so ``tests/mz_clear_tb.sv`` reaches into the design. It
drives the ports with no query, loads counters through their registers and
reads them back through the register port:

* Every counter loaded with 0xFFFF_FFFF reads it back, and clearing them
  one at a time with six different data words leaves 0 in the cleared ones
  and 0xFFFF_FFFF in the others.
* ``DISTANCES`` at 0xFFFF_FFF8 and ``DROPPED`` at 0xFFFF_FFFF wrap to 0 on a
  stray return, as in release 1.0.
* The edges from a stray return to its count and from each statistics pulse
  register to its count are measured, and a return must count within 8.
* The edge at which a clear is taken (where ``core_ack`` rises) is measured
  once. For each counter the bench then loads the statistics pulse register
  so that the count lands one edge before, at and one edge after the take.
  The counter must hold the count before the take in the first case, 0 after
  the take in all three, and the step one edge later in the third, and the
  register port must read the same.
* A clear requested in a core reset is taken after the reset. The bench
  loads ``HITS`` at the edge before the take, and the take must clear it.

``tests/clear_access.py`` writes the bench's access to the design, for the
RTL or from the register names of a netlist (for example
``\u_regs.hits[31]$_SDFFE_PP0P_``, whose ``D`` pin is forced for one edge and
whose state is the inverse of ``QN``). A netlist that lacks one of these
registers fails.

Running the checks
------------------

You build the patched sources and run the bench as sign-off does with::

    make eco-sources
    signoff run signoff/mazurka_counter_clear.toml --only design,bench --out OUT

You test the model, and check that the cases of release 1.0 come out
unchanged, with::

    cd model && python3 -m unittest
    python3 model/gen_cases.py --out OUT && git diff --no-index --stat tests/cases OUT

You run the directed bench with the simulator of the tool include on the
patched RTL, on a netlist of the top, or on the frozen RTL, where it must
fail::

    eco/counter_clear/verify_clear.sh RTL build/eco/counter_clear/src/design.json
    eco/counter_clear/verify_clear.sh NETLIST build/eco/counter_clear/mazurka/final.v build/eco/counter_clear/src/design.json
    eco/counter_clear/verify_clear.sh RTL design.json

The script's last line is ``PASS`` or ``FAIL``. ``SIM`` sets the simulation
command and ``VERIFY_OUT`` the output folder.

Faults
------

Each patch in ``faults/`` plants one fault in the clear logic of the built
copy (``build/eco/counter_clear/src/rtl/top/mz_regs.sv``). The table gives
the bench runs that each one failed, out of the twelve, and the result of the
directed bench on the RTL with the fault. Sign-off's faults check planted all
nine in a copy of the sources, with the first seven judged by the bench and
the last two by ``verify_clear.sh``, and each one failed there as the table
shows.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Bench runs that fail
     - Directed bench
   * - ``clear_lost_hits``
     - A write to ``HITS`` does not clear it
     - ``core_reset``, ``errors``
     - fails
   * - ``clear_swapped``
     - Writes to ``HITS`` and ``MISSES`` clear each other's counter
     - ``core_reset``, ``errors``, both ``random``
     - fails
   * - ``clear_also_distances``
     - A write to ``MERGES`` also clears ``DISTANCES``
     - ``errors``, both ``random``
     - fails
   * - ``clear_at_merge_max``
     - A write to ``MERGE_MAX`` clears ``AXI_ERRORS``
     - ``errors``
     - passes
   * - ``count_wins_distances``
     - A count of ``DISTANCES`` in the cycle of its clear wins
     - both ``random``
     - fails
   * - ``count_wins_merges``
     - The count of ``MERGES``, written in every cycle, overrides its clear
     - ``errors``, ``bist``, both ``random``
     - fails
   * - ``clear_needs_data``
     - A write of 0 to ``DROPPED`` does not clear it
     - ``errors``, both ``random``
     - fails
   * - ``count_kept_distances``
     - The clear of ``DISTANCES`` keeps the count of its own cycle
     - none
     - fails
   * - ``count_coincident_merges``
     - A merge counted in the cycle of the clear of ``MERGES`` wins
     - none
     - fails

The last two faults change only the count of the cycle in which the clear is
taken, which the specification leaves free at the ports, so only the
directed bench can catch them. A write to ``MERGE_MAX`` that zeroes the
register for one cycle was tried as well and caught by nothing, because the
slices hold the longest merge since the core reset and the register takes it
again in the next cycle. That fault cannot be seen at the ports and has no
patch here.

Results
-------

The sign-off bench passed all twelve runs on the patched sources in
``signoff run signoff/mazurka_counter_clear.toml --only design,bench``, with
both patches applied as ``make eco-sources`` applies them. The runs took
7.6 s together, against the 40 s allowed, and the ``workload`` run printed
the figures of release 1.0 (0.853 distances a cycle, 0.764 without padding,
``MERGE_MAX`` 35, busiest window from 2,880 to 3,520 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Run
     - Seconds
   * - ``workload``
     - 1.12
     - ``filter``
     - 0.56
   * - ``core_reset``
     - 0.43
     - ``errors``
     - 1.11
   * - ``register_reset``
     - 0.29
     - ``bist``
     - 0.58
   * - ``register_phases``
     - 0.28
     - ``bist +tag_fault +queue_fault``
     - 0.17
   * - ``backpressure``
     - 0.46
     - ``random +seed=7``
     - 0.99
   * - ``cache``
     - 0.44
     - ``random +seed=11``
     - 1.21

Built by Verilator in a folder of its own with the RTL of release 1.0, the
patched bench fails five runs (``core_reset``, ``errors``, ``bist`` and both
``random`` runs), where a counter keeps its count after its clear. The other
runs hold no clear, or accept a clear that was not done.

Sign-off's coverage check on the patched sources reached 99.8% of the lines
and 97.0% of the branches, with every line and branch of ``mz_regs`` covered.
Its mutants check caught 28 of 30 mutants over all modules (2 more proved
equivalent) and 18 of 20 in control logic. None of the drawn mutants lies in
the clear logic, which the faults above cover. The four survivors are the
core reset inverted in the stale flags of the cache's reads, the write enable
of queue bank A of slice 2 stuck at 1, and a window compare of the queue
merger stuck at 1 in slices 0 and 1.

The directed bench passed on the patched RTL, on the synthesized netlist of
the patched top (``build/eco/counter_clear/synth.v``) and on the final
netlist of the ECO (``build/eco/counter_clear/mazurka/final.v``), in 1 to
5 s each. It failed with 80 errors on the RTL of release 1.0 and on its
synthesized netlist. It measured 3 edges from a stray return to its count in
``DISTANCES`` and ``DROPPED``, 1 edge from each statistics pulse register to
its counter, 18 edges from the first edge of a request to the take, and 2
edges from the end of a core reset to the take of a clear that waited for it.

The model's 33 unit tests pass, and ``model/gen_cases.py`` writes the cases
of ``tests/cases`` byte for byte, because the model keeps release 1.0 as its
default.

Weaknesses
----------

* Whether a clear met a count in its own cycle cannot be seen at the ports,
  and nothing in the bench makes sure that it happens. A probe in a build of
  the bench outside sign-off, whose random runs read the same counter values
  as sign-off's, counted 2 of 21 clears of ``DISTANCES`` and 3 of 21 of
  ``MERGES`` that met a count with ``+seed=7``, and 3 and none with
  ``+seed=11``. In sign-off's runs, ``count_wins_distances`` failed both
  random runs, so such meetings of ``DISTANCES`` happen there too. A change
  of the random sequence can leave a run without one.
* ``HITS`` has no lower bound while queries run, and its upper bound, the
  expansions of the queries that end after the clear, is wide (0 to 143 at
  the end of both random runs). A clear of ``HITS`` is checked exactly only
  with no traffic, in ``core_reset`` and ``errors``.
* ``MERGES`` in traffic is bounded above by the merges and marking passes of
  the queries that end after the clear, several hundred in the random runs,
  and from below only once no query is left. A merge that wins over a clear
  in the same cycle (``count_coincident_merges``) and a clear that keeps the
  count of its own cycle (``count_kept_distances``) pass the sign-off bench.
  Only the directed bench catches them.
* ``AXI_ERRORS`` and ``DROPPED`` count few events in traffic. Both random
  runs ended with ``AXI_ERRORS`` at 0 within the bounds 0 to 0, so its clear
  in traffic is checked once, with a failing read in flight in ``errors``,
  besides the clears with no traffic.
* After the core reset of ``core_reset``, the stale return counts after the
  waiting clear of ``DROPPED`` is taken, so ``DROPPED`` reads 1 whether or
  not the clear was done. The directed bench shows that it is done, by
  loading ``HITS`` at the edge before the take.
* Whether a clear cut by a register-port reset is done is free at the ports,
  and the bench accepts either outcome. In the runs above the clear of
  ``MISSES`` cut at the rise of ``csr_req`` was not done and the clear of
  ``DISTANCES`` cut four cycles later was done. The bench takes the end of
  the register-port reset as the last edge at which the core may take the
  clear, which the specification does not state.
* ``STATUS`` bits 4 and 5 are 0 during the BIST run, so a clear that changed
  them would not be seen there. The ``errors`` run checks that bit 5 is kept
  by every write.
* The bound of 8 ``clk`` cycles from an event to its count was added to the
  specification for these checks. The directed bench checked it for stray
  returns only. The time from a merge or a lookup to its count was not
  measured.
* The directed bench forces registers inside the design, so its cycle
  checks start at the statistics pulse registers (the inputs of ``mz_regs``
  in the RTL) and not at the ports. It measures the edge of the take once,
  at the bench's clock phases, and plans each trial by it, and every trial
  checks that ``core_ack`` rose at that edge.
* The netlist runs of the directed bench take the slice's RTL, not its
  netlist. The runs above did not include sign-off's gate-level check of the
  bench.
* Writes to ``MERGE_MAX`` are checked with no traffic only. A ``MERGE_MAX``
  that a write zeroed for one cycle cannot be seen at the ports (see
  Faults).
