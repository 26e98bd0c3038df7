Mazurka-GSS interface
=====================

Mazurka-GSS runs a best-first search of a proximity graph for up to 32
queries at once. You give it a query command, it fetches neighbor lists from
the memory network over AXI4, sends batches of eight node IDs to the
dot-product array, takes the distances back in any order, and sends you the
best K entries of the query's queue when the search ends. This page gives
everything that can be seen at the ports and registers, and the project's reference model follows it exactly.

Every valid and ready pair follows the AXI rules. Valid never waits for
ready, and the payload is held while valid is high. A transfer takes place
on a rising edge of its clock where valid and ready are both high.

Ports
-----

All ports but the register port and ``csr_rst_n`` are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``csr_clk``
     - in
     - 1
     - Register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``csr_rst_n``
     - in
     - 1
     - Register-port reset, active low, asynchronous to ``csr_clk``
   * - ``qcmd_valid``, ``qcmd_ready``, ``qcmd_data``
     - in, out, in
     - 1, 1, 64
     - Query commands from the host queue manager
   * - ``qres_valid``, ``qres_ready``, ``qres_data``
     - out, in, out
     - 1, 1, 64
     - Results to the host queue manager
   * - ``m_axi_ar*``
     - out (``arready`` in)
     - see AXI4 section
     - AXI4 read address channel
   * - ``m_axi_r*``
     - in (``rready`` out)
     - see AXI4 section
     - AXI4 read data channel
   * - ``dreq_valid``, ``dreq_ready``, ``dreq_tag``, ``dreq_ids``
     - out, in, out, out
     - 1, 1, 6, 256
     - Distance requests to the dot-product array
   * - ``dret_valid``, ``dret_ready``, ``dret_tag``, ``dret_dists``
     - in, out, in, in
     - 1, 1, 6, 256
     - Distance returns from the dot-product array
   * - ``csr_req``, ``csr_ack``, ``csr_write``, ``csr_addr``,
       ``csr_wdata``, ``csr_rdata``
     - in, out, in, in, in, out
     - 1, 1, 1, 8, 32, 32
     - Register port on ``csr_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - Scan shift enable and chains. ``scan_en`` is also the test enable
       of every clock gate. Hold it low in functional mode. A chain of a
       slice (bits 0 to 15) has two extra register stages before the slice
       and two after it, so it is four bits longer than the slice's own
       chain.

Query commands
--------------

A command is one transfer on ``qcmd_*``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``entry``
     - Entry node ID. 0xFFFF_FFFF is not a node.
   * - 36:32
     - ``slot``
     - Query slot, 0 to 31. Slot s is served by slice s/8.
   * - 43:37
     - ``length``
     - Search-list length L, 1 to 64
   * - 50:44
     - ``count``
     - Result count K, 1 to L
   * - 58:51
     - ``hop_limit``
     - Most expansions the query may make, 0 to 255
   * - 63:59
     - reserved
     - Write zero. Ignored.

A command is rejected with a result of status ``BAD`` (no query starts) when
``length`` is 0 or above 64, ``count`` is 0 or above ``length``, or
``entry`` is 0xFFFF_FFFF. A command for a slot whose query has not yet sent
the last beat of its result is rejected with status ``BUSY``, and the
running query is not disturbed. A command that is both malformed and for a
busy slot gets ``BAD``. A command taken on the same edge as the last beat of
its slot's result starts a new query. A rejected command's result is queued
at once and does not wait for the running query.

``qcmd_ready`` is low while any of these holds: the core is in reset, run
enable is off, the cache tags are being cleared, or a memory BIST run or the
clearing after it is in progress. It is never high in two cycles in a row,
and a command is taken at most every four cycles. It also stays low while a
rejected command waits behind four rejected results not yet sent.

Search
------

Each query keeps a queue of at most 64 entries {distance, ID, expanded},
ordered by (distance, ID) as unsigned numbers, with no two entries of one ID.
Merging a set of entries into the queue adds each entry whose ID is not in
the queue yet, then keeps the first 64.

1. The query's visited filter is cleared. The entry node goes through the
   filter (it is always new) and its distance is requested as a batch of the
   ID in lane 0 and seven pads. The returned entry is merged into the empty
   queue.
2. The query picks the first entry that is not expanded among the first
   min(L, queue length) entries. If there is none, or the query has made
   ``hop_limit`` expansions already, the query ends. Otherwise the pick is
   marked expanded and the query's expansion count grows by one.
3. The pick's neighbor list (32 IDs) is read from the cache, which fetches
   it over AXI4 on a miss. Each ID is passed through the visited filter in
   list order. IDs equal to 0xFFFF_FFFF, and IDs that the filter has seen,
   are dropped. Every other ID is inserted into the filter.
4. The unvisited IDs, in list order, are cut into batches of eight, and the
   last batch is padded with 0xFFFF_FFFF. Each batch's distances are merged
   into the queue when they return, in any order. An expansion with no
   unvisited ID merges nothing.
5. When every batch of the expansion is merged, the query goes back to step 2.

The result does not depend on the order or latency of distance returns or AXI
responses, so the model predicts it exactly.

The distance of an ID is bits 30:0 of its 32-bit lane of ``dret_dists``.
Bit 31 is ignored. Distances of padding IDs are dropped. The dot-product
array must give one query the same distance for an ID every time. If it does
not, the queue can hold that ID twice.

Visited filter
--------------

The filter of a query holds 512 16-bit partial tags in 64 sets of eight ways.
For an ID ``x``:

* ``m = x[21:0] ^ {12'b0, x[31:22]}``
* ``tag = m[21:6]``, and a tag of 0 is replaced by 1, since 0 marks an
  empty way
* ``index = m[5:0] ^ m[21:16]``, with ``bank = index[5]`` and
  ``set = index[4:0]``

An ID is seen when one of the eight ways of its set holds its tag. A new ID
is inserted at way 0, the other ways move up by one, and way 7 is lost. So a
set keeps the last eight tags inserted, and an ID whose tag was lost can be
sent again. IDs that share a tag and a set (for example 5 and 69) are taken
for one another. Both effects are part of the function and the model has
them.

Results
-------

A result is a header beat, then ``n`` entry beats, with no beat of another
result between them. ``qres_valid`` is low for at least one cycle after each
beat. Results of different queries leave in any order.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - ``n``
     - Entry beats that follow: min(K, queue length) for status ``OK``,
       else 0
   * - 15:8
     - ``hops``
     - Expansions made (0 for a rejected command)
   * - 20:16
     - ``slot``
     - Query slot of the command
   * - 63:60
     - ``status``
     - 0 ``OK``, 1 ``BUSY``, 2 ``BAD``, 3 ``AXI_ERROR``
   * - other
     - reserved
     - 0

An entry beat carries the ID in bits 31:0 and the distance in bits 62:32,
with bit 63 zero, in queue order.

A query whose neighbor list read ends with an AXI error response ends at once
with status ``AXI_ERROR`` and ``n`` = 0. Its expansion count includes the
failed expansion.

Memory network (AXI4 read manager)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Value
   * - ``m_axi_araddr``
     - 48
     - ``{base[47:7], 7'b0} + node_id * 128``
   * - ``m_axi_arid``
     - 4
     - any; responses of different IDs may return in any order, and their
       beats may interleave
   * - ``m_axi_arlen``
     - 8
     - 1 (two beats)
   * - ``m_axi_arsize``
     - 3
     - 6 (64 bytes a beat)
   * - ``m_axi_arburst``
     - 2
     - 1 (INCR)
   * - ``m_axi_rdata``
     - 512
     - beat 0 holds neighbors 0 to 15, beat 1 neighbors 16 to 31;
       neighbor j of a beat is in bits 32j+31:32j
   * - ``m_axi_rresp``
     - 2
     - bit 1 set on either beat is an error; the line is not cached
   * - ``m_axi_rlast``
     - 1
     - set on beat 1

At most one read is outstanding for any node. A lookup for a node whose read
is outstanding waits for that read. Reads for two nodes of one cache index
(node ID bits 6:0) are never outstanding together: the later lookup waits
until the first fill ends and every lookup merged into that read has started
its line, and then misses. A read is not issued while a line of its index is
still being sent to a slice. Only the lookups of the failed node are answered
with an error. The cache holds 128 lines,
direct mapped on node ID bits 6:0. A line is sent to the slices once for
each query that waits on it, with that query's number, so queries that were
coalesced onto one read each get their own copy. Which requester is served first when
several wait on one line, one index or the data memories, is free.

Dot-product array
-----------------

A request carries eight IDs in ``dreq_ids`` (ID j in bits 32j+31:32j) and a
tag ``{slot[4:0], batch}``. A query has at most two batches outstanding, one
on each value of ``batch``. The array must return each request exactly once
on ``dret_*`` with the same tag, in any order, with distance j in bits
32j+31:32j of ``dret_dists``. ``dret_ready`` comes from a register. A return
whose tag is not outstanding is dropped and counted in ``DROPPED``.

Register port
-------------

You start an access by raising ``csr_req`` with ``csr_write``, ``csr_addr``
and, for a write, ``csr_wdata``, and hold them until ``csr_ack`` is high.
``csr_ack`` is high for exactly one ``csr_clk`` cycle, with the read data on
``csr_rdata`` in that cycle. You then lower ``csr_req`` for at least one
cycle before the next access. ``csr_addr`` is a word address. Unmapped
addresses read 0 and ignore writes, and so do writes to read-only registers.
Bits that the table does not name read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
     - Description
   * - 0x00
     - ``ID``
     - RO
     - ``csr_clk``
     - 0x4D5A_4753
     - Block identifier
   * - 0x01
     - ``CORE``
     - RO
     - ``csr_clk``
     - 0x0000_0001
     - Bit 0 is high while the core is in reset, as seen through a
       synchronizer
   * - 0x04
     - ``CTRL``
     - RW
     - ``clk``
     - 0
     - Bit 0 ``RUN``: run enable. Bit 1 ``BIST``: write 1 to start memory
       BIST, reads 0
   * - 0x05
     - ``STATUS``
     - RO
     - ``clk``
     - 0
     - Bit 0 a query is active, from the transfer of its command until the
       last beat of its result. Bit 1 cache tags are being cleared. Bit 2
       BIST running. Bit 3 BIST done since reset. Bit 4 a base write was
       refused. Bit 5 a BIST start was refused. Every write to ``CTRL``
       clears bits 4 and 5, and a BIST start that it refuses sets bit 5
       again
   * - 0x06
     - ``BASE_LO``
     - RW
     - ``clk``
     - 0
     - AXI base bits 31:7 in bits 31:7
   * - 0x07
     - ``BASE_HI``
     - RW
     - ``clk``
     - 0
     - AXI base bits 47:32 in bits 15:0
   * - 0x08
     - ``BIST_FAIL``
     - RO
     - ``clk``
     - 0
     - Bit i: memory i failed the last BIST run (memory numbers below)
   * - 0x10
     - ``DISTANCES``
     - RO, WC
     - ``clk``
     - 0
     - Distances accepted on ``dret_*``, eight for each transfer, padding
       included
   * - 0x11
     - ``MERGES``
     - RO, WC
     - ``clk``
     - 0
     - Batches merged. A marking pass merges no batch and is not counted.
   * - 0x12
     - ``HITS``
     - RO, WC
     - ``clk``
     - 0
     - Cache lookups that hit, a lookup that waits for an outstanding read
       of its node included
   * - 0x13
     - ``MISSES``
     - RO, WC
     - ``clk``
     - 0
     - AXI reads issued
   * - 0x14
     - ``DROPPED``
     - RO, WC
     - ``clk``
     - 0
     - Returns dropped because their tag was not outstanding
   * - 0x15
     - ``AXI_ERRORS``
     - RO, WC
     - ``clk``
     - 0
     - AXI reads that ended with an error
   * - 0x16
     - ``MERGE_MAX``
     - RO
     - ``clk``
     - 0
     - Longest merge or marking pass in cycles, from the first queue read
       to the last queue write

Access RO is read-only. WC (new in release 1.1) means that the register
reads as RO and that a write sets it to zero, whatever the write data. In
release 1.0 every counter is RO.

Counters are 32 bits and wrap. The core reset clears them all, and from
release 1.1 a write clears one.

Clearing a counter (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``DISTANCES``, ``MERGES``, ``HITS``, ``MISSES``, ``DROPPED`` or
``AXI_ERRORS`` sets that counter to zero and leaves the other counters as
they are. It is acknowledged like any other write, and a read that follows
the acknowledge sees the counter counting up from zero. ``MERGE_MAX`` and the
other RO registers still ignore writes, and no write changes the core reset
or the search.

The core takes the write in one ``clk`` cycle, which lies between the rise of
``csr_req`` and the rise of ``csr_ack``. Where requests meet, the outcome is
as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The counter counts in the cycle in which the clear is taken
     - The clear wins. That cycle's count is lost, the counter holds zero
       after the cycle and counts from the next one. A counter counts an
       event at most 8 ``clk`` cycles after it. For ``MERGES`` and ``HITS``
       the event is a merge or a cache lookup, which ends before the result
       header of its query leaves, and for the other counters it is a
       transfer at the ports. Whether an event from 8 cycles before the rise
       of ``csr_req`` to the rise of ``csr_ack`` is counted is therefore
       free, and a host that needs an exact figure clears while that traffic
       is stopped
   * - The counter holds 0xFFFF_FFFF
     - The clear sets it to zero, as at any other value
   * - The core is in reset
     - The write waits, with ``csr_ack`` low, until the core is out of reset,
       and is then done within a few cycles. The counter, which the reset
       has already cleared, counts from zero after it
   * - The register port is in reset
     - A clear that the core takes before the reset has passed its
       synchronizer into ``clk`` is done, and its acknowledge is dropped.
       Whether a clear that is cut by the reset is done is therefore free,
       and the host must read the counter, or clear it again, after the reset
   * - BIST is running
     - The clear is done. It does not change BIST, its result or ``STATUS``
   * - Two counters are cleared one after the other
     - Each write clears only its own counter

A write to ``BASE_LO`` or ``BASE_HI`` is taken only while no query is active.
A taken base write clears every cache tag, with ``qcmd_ready`` low, and
rewriting the same value is the way to drop cached lists after the graph
changes in memory. A refused write leaves the base as it was and sets
``STATUS`` bit 4. A command and a base write that the core takes in the same
cycle are both taken, and the query starts after the clearing, with the new
base.

Run enable off holds ``qcmd_ready`` low. Queries already accepted run to
completion and send their results.

A BIST start is taken only while run enable is off, no query is active, and
neither a clearing nor a BIST run is in progress. Otherwise it is refused and
sets ``STATUS`` bit 5. Run enable is judged as it was before the write, so a
write of 0x3 with ``RUN`` off starts BIST and sets ``RUN``. BIST runs a march
test over all 22 memories at once. When it ends, ``BIST_FAIL`` holds the
result, every cache tag is cleared, and ``STATUS`` bit 2 falls and bit 3
rises. ``qcmd_ready`` stays low from the start until the clearing is done.

.. list-table:: Memory numbers
   :header-rows: 1

   * - Bit
     - Memory
   * - 4s, 4s+1
     - Queue banks A and B of slice s (s = 0 to 3)
   * - 4s+2, 4s+3
     - Filter banks 0 and 1 of slice s
   * - 16 to 19
     - Cache data macros 0 to 3
   * - 20
     - Cache tag macro
   * - 21
     - ID table macro

Resets
------

Each reset is asserted and released asynchronously at the pin and is taken
into its own domain through a two-flop synchronizer. Hold a reset low for at
least four cycles of its clock.

Core reset (``rst_n`` low):

* ``qcmd_ready``, ``qres_valid``, ``dreq_valid``, ``dret_ready``,
  ``m_axi_arvalid`` and ``m_axi_rready`` are low from the third ``clk``
  edge after ``rst_n`` falls until the reset ends.
* Every query, outstanding AXI read and outstanding batch is forgotten, and
  the registers in the ``clk`` domain take their reset values. The memory
  network and the dot-product array must be reset with the core. A return
  that arrives later with a tag that is not outstanding is dropped and
  counted.
* After the reset ends, every cache tag is cleared (about 130 cycles) with
  ``qcmd_ready`` low. ``dret_ready`` rises within a few cycles.
* The register port keeps working. ``ID`` and ``CORE`` are answered at once.
  An access to a ``clk`` register waits, with ``csr_ack`` low, until the core
  is out of reset, and is then served with the reset values. A write that was
  acknowledged before the reset is never done again.

Register-port reset (``csr_rst_n`` low):

* ``csr_ack`` is low. The core keeps running, and every ``clk`` register,
  run enable and the base included, keeps its value.
* An access that the core has already taken completes there, and its answer
  is dropped. The host must start a new access after the reset.

Timing at the ports
-------------------

Every output is driven from a register and every input goes to a register,
with no logic between a port and its register beyond buffers. The budgets
outside the block are 500 ps at the dot-product array, 560 ps at the memory
network, 680 ps at the query and result ports and 5 ns at the register port,
from the clock's mean arrival at the block's registers.

Slice boundary
--------------

Each ``search_slice`` serves eight queries (``query`` = slot bits 2:0). Every
slice port but the neighbor-line inputs is registered inside the slice next to
its pin. ``line_ids`` goes straight into the registers of the line buffer, each
beat under its own clock gate, and ``line_valid``, ``line_query`` and
``line_error`` reach their first registers through the beat count and the
enables of those gates. This keeps a cache hit within its 8 cycles. The top
registers each port in the corridor beside the slice. The flow control across
the boundary uses credits, so no ready crosses it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan shift enable and four chains
   * - ``cmd_valid``, ``cmd_query``, ``cmd_entry``, ``cmd_length``,
       ``cmd_count``, ``cmd_hop_limit``
     - in
     - 1, 3, 32, 7, 7, 8
     - Start a query. The top sends only checked commands for free slots.
   * - ``req_valid``, ``req_query``, ``req_node``
     - out
     - 1, 3, 32
     - Expansion request: the neighbor list of ``req_node`` for
       ``req_query``. At most one outstanding per query.
   * - ``line_valid``, ``line_query``, ``line_error``, ``line_ids``
     - in
     - 1, 3, 1, 128
     - Neighbor list: eight beats of four IDs (beat b holds neighbors
       4b to 4b+3, neighbor 4b+j in bits 32j+31:32j), in order, possibly
       with gaps. A failed read is one beat with ``line_error`` high, which
       takes the line buffer like a whole line.
   * - ``line_free``
     - out
     - 1
     - One-cycle pulse: the line buffer is free. The top sends a line only
       to a slice whose buffer is free, and the buffer is free after reset.
   * - ``ids_valid``, ``ids_query``, ``ids_batch``, ``ids_id``, ``ids_last``
     - out
     - 1, 3, 1, 32, 1
     - One batch: eight beats in consecutive cycles, padding included,
       ``ids_last`` on the eighth
   * - ``ids_credit``
     - in
     - 1
     - One-cycle pulse: the top has sent one of this slice's batches on
       ``dreq_*``. The slice starts with two batch credits after reset.
   * - ``ret_valid``, ``ret_query``, ``ret_batch``, ``ret_id``,
       ``ret_dist``, ``ret_last``
     - in
     - 1, 3, 1, 32, 32, 1
     - One returned batch: eight beats of {ID, distance}, padding included,
       in consecutive cycles, ``ret_last`` on the eighth. Bit 31 of
       ``ret_dist`` is zero.
   * - ``ret_free``
     - out
     - 1
     - One-cycle pulse: one return buffer is free. After reset the slice sends
       one pulse for each of its ``RETURN_BATCHES`` buffers, and the top
       starts from zero credits.
   * - ``res_valid``, ``res_query``, ``res_word``, ``res_last``
     - out
     - 1, 3, 32, 1
     - Result words: a header word, then the distance and the ID of each
       entry. ``res_last`` marks the last word.
   * - ``res_credit``
     - in
     - 1
     - One-cycle pulse: the top has taken one result word out of its buffer.
       The slice starts with four word credits after reset.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse: run the march test on the four memories
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 4
     - ``bist_done`` high from the end of a run until the next start or
       reset; ``bist_fail`` bits in memory order (queue A, queue B, filter
       0, filter 1)
   * - ``stat_merge``, ``stat_merge_max``
     - out
     - 1, 8
     - A pulse for each batch merged, and the longest merge since reset in
       cycles

The result header word of a slice holds ``n`` in bits 6:0, ``hops`` in bits
15:8 and ``status`` in bits 19:16 (``OK`` or ``AXI_ERROR``). The top adds the
slot and forms the 64-bit beats.
