Mazurka-GSS design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the statement of work and the plan. Each finding was
shown with a failing case and checked against the plan and the kit. The plan
now carries each fix, and the interface specification states what is seen at
the ports. The last column names the bench run (by its ``+test`` name) or the
check that is to cover the finding. Every bench run named there passes at
both levels (run ``bench-6cd2f0a``). The checks that are not bench runs have
not all run yet, and the run records say which have.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The first expansion of a query has 32 unseen neighbors. Each new ID
       needs a read and a full-row write of its set, and a filter bank is a
       single-port macro with no write mask, so 64 accesses on two banks take
       at least 32 cycles, and about 40 when IDs fall on one bank. The cache
       streamed the line in 16 cycles with no back-pressure. IDs were lost,
       and results differed from the model.
     - High
     - A 32-ID line buffer in each slice, filled at four IDs a cycle and freed
       by a credit. The filter runs at about one ID a cycle, with a bypass for
       a set written in the last two cycles (the plan, section Units).
     - Bench run ``filter``, with 32 new IDs in one filter set and lists with
       duplicate IDs
   * - R2
     - With merges of 40 cycles and the merger always busy, the result drain
       (up to 32 reads) and a separate marking of the next pick find no free
       bank cycle, and the rate falls to about 0.78. A marking write that
       waits can land after the next merge and expand a node twice.
     - High
     - The merge is budgeted at 36 cycles and checked by an assertion. The
       next pick is marked by the merge of the last batch of an expansion or
       by a marking pass, never by a separate write. The 4 spare cycles of
       each 40 serve the drain and the marking passes (the plan, section Cycle
       budgets).
     - The merge assertion in every run, and bench run ``workload`` with K =
       64 results drained while other queries merge and its throughput
   * - R3
     - All neighbors of the pick are already in the filter, or the list holds
       only 0xFFFF_FFFF. No batch is issued and no merge runs. The query hangs
       or picks the same node again.
     - High
     - Such an expansion runs a marking pass, a merge with an empty batch,
       which is counted in the throughput budget.
     - Bench run ``filter``, with a node whose neighbors are all visited
       already
   * - R4
     - Slice 0 has both return buffers full when the next return is for it.
       ``dret_ready`` stays low for about 40 cycles, and the merger of slice 1
       idles for about 40, which loses a batch. A ready that depends on the
       presented tag leaves 0.21 ns for the path from ``dret_tag`` to
       ``dret_ready``.
     - High
     - ``dret_ready`` comes from a register, and a skid register holds one
       return. The merge of 36 cycles gives a peak of 0.89 distances a cycle,
       10% over the target.
     - Bench runs ``workload`` with random out-of-order returns, and
       ``backpressure`` with returns crowded onto one slice
   * - R5
     - With one expansion of each query in flight, a merger stays busy only if
       each query returns a batch within about 280 cycles. A memory latency of
       250 cycles with one batch an expansion gives 0.67 distances a cycle.
     - Medium
     - The throughput target states its workload: a graph larger than the
       cache, memory answers within 100 cycles and distances within 64 (the
       plan, section Cycle budgets).
     - Bench run ``workload`` under those conditions
   * - R6
     - An expansion with more than 16 new IDs needs three or four batches, but
       a query has two tags. The third batch waits up to about 75 cycles, and
       meanwhile the filter cannot take the next line for the other seven
       queries.
     - Medium
     - The batch packer holds the rest of one expansion, up to 16 IDs.
     - The entry-node expansions of bench run ``workload``, and bench run
       ``filter`` with 32 new neighbors
   * - R7
     - The core is reset between the two beats of a fill. Depending on the
       order of tag writes, the line is left valid with half of the list of
       another node, and the first hit after the reset returns 16 wrong IDs. A
       BIST run during traffic leaves march data in the tags, the ID table and
       the queues, and the tags are unknown at power-up.
     - High
     - The tag is written invalid when the miss is issued and valid after the
       last OKAY beat. All tags are cleared after each core reset and each
       BIST run with ``qcmd_ready`` low. BIST starts only with run enable off
       and no query active, and all query state is cleared after it.
     - Bench runs ``core_reset`` with a reset between fill beats and then a
       hit on that line, and ``bist`` with queries after the run, and the
       four-state reset simulation
   * - R8
     - The core acknowledges a read and is reset 1 ns later. Its reset clears
       the acknowledge and the read data about half a ``csr_clk`` period
       later, so ``csr_ack`` can return cleared data. After a short core reset
       the request is still up, and an acknowledged write is done twice.
     - Medium
     - The core-side acknowledge and read-data registers of the crossing are
       reset only by the register-port reset, synchronized into ``clk``. A
       request is served only while the core is out of reset and the
       acknowledge is low (the plan, section Clocks and resets).
     - Bench run ``register_phases``, with a core reset at each phase of a
       register read and write, checking the data read and the number of
       writes
   * - R9
     - The SRAM Liberty of the kit gives about 2.3 mW a macro at 800 MHz,
       against estimates of 5, 4 and 2 mW. Without the estimates, each drop
       reads about 30% low.
     - Medium
     - The specification's limits add the estimates to the Liberty power of
       each SRAM at both levels, which counts SRAM power on the high side.
     - The power report of each level, with the macro power compared with the
       estimates in the record of the IR run
   * - R10
     - With one 512-bit batch transfer and 64-bit line beats, each corridor
       west of the top region needed about 830 tracks against about 550 in 15
       um of M4 and M6.
     - Medium
     - The buses are sized to their rates. Each corridor is sized from the
       counted wires at no more than 60% of its M4 and M6 tracks, which needs
       17.4 um and is rounded up to 20 um. The outline was derived again,
       about 770 by 154 um (the plan, sections Buses between the top and the
       slices and Floorplan).
     - The global-route congestion report of the top, and the floorplan script
       that measures corridor track use
   * - R11
     - A slice tree of four to five buffer levels adds about 150 ps at FF and
       300 ps at SS. If the top clocks each slice pin like one of its own
       registers, each bit from a corridor register into a slice misses hold
       by about 110 ps at FF, which takes thousands of delay cells.
     - Medium
     - The slice tree is built to a target insertion delay, stated in the
       timing views of the slice, and the top tree reaches each slice clock
       pin earlier by that delay.
     - The flat timing script at SS and FF, on the paths between corridor and
       slice registers
   * - R12
     - ``RETURN_BATCHES`` set to come nearest 26,000 cells a slice could add a
       return buffer that the throughput does not need.
     - Medium
     - Not adopted as proposed. The statement of work allows one to four
       return buffers at the same merge rate and gives the planned slice size,
       so the depth is chosen within that range for that size, and only among
       values that measure at least 0.8 distances a cycle. The value, the cell
       count and the measured rate are reported with the results of the
       project.
     - The cell count of the first synthesis, and bench run ``workload`` at
       the chosen depth
   * - R13
     - Four slices of 145 um and a top region of 150 um in a die of 740 um
       leave 5 um for each channel.
     - Low
     - The outline was derived again with the corridors, which gives channels
       of 10.5 um. The floorplan script measures the channel width against the
       limit of 12 um.
     - The floorplan script

Second review
-------------

A second review, made by reading the plan and the statement of work with
nothing run, found six cases. Each held for the plan. Each is decided in the
interface specification, the fix column gives the rule that it now states,
and a directed check inside the named run shows it. All of them pass (run
``bench-6cd2f0a``), and none needed a change to the RTL, which already
followed the rules.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The host writes a new AXI base to search another graph. The lines of
       the old graph stay cached, so a lookup of node n hits and returns the
       neighbor list of node n of the old graph. An update of the graph in
       place leaves stale lines in the same way.
     - High
     - A write to ``BASE_LO`` or ``BASE_HI`` is taken only while no query is
       active, and is otherwise refused with ``STATUS`` bit 4. A taken base
       write clears every cache tag with ``qcmd_ready`` low, and writing the
       same base again drops the cached lists after an update in place (the
       interface specification, section Register port).
     - Bench run ``cache``, with base writes refused and taken and a rewrite
       of the same base after the graph changes in memory
   * - S2
     - A new query on a slot finds the filter rows of the previous query still
       full and drops neighbors that it never visited. The filter also had no
       code for an empty way, and a cleared way of 0 matched any ID whose
       hashed tag is 0 (for example node 0), which was then dropped as seen.
     - High
     - The 32 rows of the query in both filter banks are cleared at query
       start, and a hashed tag of 0 becomes 1, since 0 marks an empty way (the
       interface specification, sections Search and Visited filter).
     - Bench run ``filter``, with reused slots and IDs whose hashed tag is 0
   * - S3
     - The host resets the register port while queries run. The reset cleared
       run enable and the AXI base under the running queries, so their next
       misses read from base 0.
     - High
     - Run enable and the base are ``clk``-domain registers, written through
       the handshake and reset only by the core reset. The register map lists
       the domain and the reset value of each register (the interface
       specification, sections Register port and Resets).
     - Bench run ``register_reset``, with the reset alone in mid-traffic and
       an access in the first cycle after it, and the results checked against
       the model
   * - S4
     - A query with K = 10 ends with six entries in its queue, or a query
       fails. The length of the result was undefined, and the host could not
       tell where the result ends.
     - Medium
     - The header gives ``n``, the number of entry beats, which is min(K,
       queue length) for status ``OK`` and 0 for every error result (the
       interface specification, section Results).
     - Bench run ``errors`` (results shorter than K, rejected commands and AXI
       errors), and the check of ``n`` in each header against the model in
       every run
   * - S5
     - Queries on two slices wait on the same node. The coalescer sent the
       line once with one query number for both slices, so one of them filed
       the list under the wrong query.
     - High
     - The line is sent once for each waiting query, with its own query
       number, and the order in which waiting queries are served is free (the
       interface specification, sections Memory network (AXI4 read manager)
       and Slice boundary).
     - Bench run ``cache``, with one node coalesced for queries on several
       slices, and the message model of the cache protocol
   * - S6
     - The effect of run enable was undefined. If it did not stop new
       commands, a busy host could keep a query active at all times, and BIST
       could never start. A command accepted next to a BIST start was erased
       by the clearing after the run and never answered.
     - Medium
     - Run enable off holds ``qcmd_ready`` low while the accepted queries run
       to completion and send their results. ``qcmd_ready`` is low from a BIST
       start until the clearing after the run ends (the interface
       specification, section Register port).
     - Bench runs ``errors`` (run enable off in traffic) and ``bist`` (a start
       refused with run enable on, and a command held during the run)

Review of the 900 MHz grade
---------------------------

The plan's review of the 900 MHz speed grade (release 1.3) found four cases,
each read from release 1.2's constraints and timing. The fix column gives
what release 1.3 does, and the last column the check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The slice's port budgets gave the top 0.8 ns on either side of a slice
       pin. At 1.111 ns that leaves the slice's port paths 0.271 ns, a cut of
       34%, where internal paths lose 11%. Release 1.2's slice missed setup by
       14.5 ps on the cache line stream's inputs with those budgets, while
       flat timing of the same layouts passed with +4.5 ps.
     - High
     - The split was derived again at 1.111 ns from the top's share of each
       path through a slice pin, measured flat on release 1.2's layouts: 0.70
       ns for the cache line stream, 0.79 ns for the returned distances, 0.74
       ns for the other inputs and 0.72 ns for every output. Over release 1.2's
       delays, each leaves the top at least 44 ps and the slice at least 67
       ps (run record Timing of release 1.2 at 900 MHz).
     - Flat timing at SS and FF in release 1.3's ``make signoff``, and ``make
       classes``, both at commit ``7aa39da``
   * - G2
     - Skew on purpose spends the top's hold margin, which was +4.6 ps at FF in
       release 1.2. A 40 ps skew bound cost the top 28 ps of setup against a
       15 ps bound.
     - Medium
     - Skew on purpose is used only at named endpoints, each with hold at FF
       timed again, and SLVT is tried at the top before skew.
     - Hold at FF of each level and flat, in sign-off and ``make flat``
   * - G3
     - Flat timing at SS and FF was a check of ``make signoff`` but not a
       target of the grade, and crosstalk is not analysed, so a thin flat
       margin could hide a miss.
     - Medium
     - Flat setup and hold at SS and FF are targets of release 1.3. Crosstalk
       stays not analysed, and the README states the grade's margins beside
       that item.
     - ``make flat`` in ``make signoff``
   * - G4
     - The crossing bounds between ``csr_clk`` and ``clk`` and the bound on
       ``csr_rst_n`` were written as one period of 1.25 ns.
     - Low
     - The grade's constraints bound each crossing to one core period of
       1.111 ns, and ``csr_rst_n`` to its 5 ns input budget and one core
       period (6.111 ns), each with its written reason.
     - Sign-off's ``sdc`` and ``constrained`` checks of ``mazurka_900``

Faults found after release 1.2
------------------------------

Two faults of the plan and its constraints were found after release 1.2, each
with its failing case. The fix column gives what release 1.4 does.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Each slice drained the lowest-numbered ended query whenever its drain
       was free. With every slot of ``u_slice0`` but 7 given a new command as
       soon as its result has left, slot 7's result, ready at about cycle
       21,000, had not left by cycle 420,000. The interface specification
       lets results leave in any order, but not never.
     - High
     - The picks of the drain, the filter clear, the expansion request, the
       marking pass and the memory read are round robin from the one after
       the last served, and a marking pass that waited through one batch
       goes before the next.
     - The bench's overtaking check in every run, and its fairness phase in
       run ``+test=random +seed=11 +fairness``
   * - F2
     - The shift constraints gave ``scan_en`` an input delay against ``clk``
       alone and cut hold from ``clk`` to ``csr_clk``, so its paths to the 125
       scan flops of chain 19 had no hold check.
     - Medium
     - ``scan_en`` has its 2.0 ns budget and 0 ps minimum against both
       clocks.
     - Sign-off's mode ``shift`` and ``make scan-enable``

Faults found after release 1.4
------------------------------

One fault of release 1.4 was reported with its failing case, and a reading
of every other pick for release 1.5 found a second of the same kind. The fix
column gives what release 1.5 does.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F3
     - Each slice's batch packer sent the lowest-numbered complete buffer
       and filled the lowest free one. With all 32 slots busy and
       ``dreq_ready`` high one cycle in 20, a query with a batch slot free
       and a batch ready was passed in the reported case by 273 requests of
       other slots of its slice, for 22,618 cycles.
     - High
     - The packer sends the ready buffer that no other ready buffer is
       older than, so a batch waits for at most the three older ones.
     - The bench's batch order check in every run, and the batch phase of
       run ``+test=random +seed=11 +fairness``
   * - F4
     - Each slice's visited filter took a pending clear before a neighbor
       line held at its first ID. Clears of hop-limit-0 commands can follow
       one another without a gap, and a line then waited for as long as they
       came. In the bench's clear phase on release 1.4, 17 results of other
       slots left before the watched query's, and the run failed.
     - Medium
     - A held line that has waited through one clear goes before the next.
     - The clear phase of run ``+test=filter``
