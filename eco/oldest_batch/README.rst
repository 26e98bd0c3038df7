Batch order of release 1.5
==========================

Release 1.5 sends each slice's batches in the order in which they became
ready, and lets a neighbor line that waits in the visited filter go before a
stream of filter clears. The frozen sources of release 1.0 are not changed:
``rtl.patch`` holds the change to the RTL and ``tb.patch`` the change to the
sign-off bench, and make applies both with ``patch -p1`` to a copy of the
sources after the patches of releases 1.1 and 1.4 (``make r15-sources``
writes the copy to ``build/oldest_batch/src``).

The design
----------

No query may be held back without bound while the other queries of its slice
keep being served. Release 1.4 gave a turn to every pick of waiting queries
that its notes list. Two picks of a slice were still made in a fixed order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pick in release 1.4
     - Pick in release 1.5
   * - ``slice_batch_packer``
     - the lowest-numbered complete buffer whose query has a batch slot free
     - the ready buffer that no other ready buffer is older than, from the
       age matrix ``older`` that the packer keeps
   * - ``slice_visited_filter``
     - a pending filter clear always before a neighbor line held at its
       first ID
     - as before, except that a line that has waited through one clear goes
       before the next clear

The packer fills the lowest free buffer. When the dot-product array takes
requests slowly, the filter fills a freed lower buffer with another query's
batch before the next send, so in release 1.4 a batch in buffer 3 could be
passed over again and again. A ready buffer is complete, the oldest of its
own query, and of a query with a batch slot free. Its batch now waits for at
most the ready batches that are older, which the other three buffers hold.

A command with hop limit 0 asks for no line and ends at once, and the host
may issue the slot again once its result has left. In release 1.4 the clears
of such commands could follow one another without a gap, and a line held at
its first ID waited as long as they lasted. A held line now waits for at
most one clear of 33 cycles, and a clear for at most one line.

Every other point where queries, batches, reads or slices are picked was
read again for release 1.5. Each is served round robin, in arrival order, or
has a single requester. The return buffer holds one batch
(``RETURN_BATCHES`` is 1); with more it would need an arrival order as well.

The batch and clear runs
------------------------

``tb.patch`` adds a check of batch order to every run. A query that has sent
a batch of its current expansion, has at most one batch outstanding and
still has batches of that expansion to send may be passed by at most 16
requests of other slots of its slice before its own next batch goes. The
bench's own search gives the batches of each expansion, and each run prints
the most requests that passed one waiting query.

Sign-off allows a bench twelve runs, so the case of the packer's fault is
the third phase of the run ``+test=random +seed=11 +fairness``, after the
fairness phase. The phase powers the design up, seeds the random numbers
with 1 (``+batch_seed`` sets another), and keeps all 32 slots busy with L =
64, K = 64 and hop limits of 20 to 40 on a graph of 16M nodes. The memory
answers in 1 to 8 cycles, the array in 1 to 4, ``qres_ready`` is always high
and ``dreq_ready`` is high in one cycle of 20. Commands stop at cycle 80,000
of the phase, ``dreq_ready`` then stays high, and the open queries finish.
The phase stops at the first query passed 17 times, and fails if it has not
ended by its cycle 150,000.

``tb_clear.patch`` ends the ``filter`` run with a phase on filter clears. On
slice 0, slots 0 to 6 get commands with hop limit 0, each slot a new one as
soon as the last beat of its result has left, so that their clears follow
one another. After 400 cycles slot 7 gets one query with hop limit 1 whose
entry node has never been read, so its neighbor list comes from memory and
waits at the filter among those clears. The run fails if more than 16
results of slots 0 to 6 leave between slot 7's command and its result. The
phase stops sending once slot 7's result has left, or after 3,000 cycles,
and every result must then leave within 2,000 cycles.

On release 1.4's RTL both phases fail in sign-off's simulator::

    slot 8 of slice 1 passed by 17 requests of other slots of its slice in
    cycle 9545 of the batch phase (67579 of the run), above 16

    slot 7 took its command in cycle 11256, and 17 results of slots 0 to 6
    of slice 0 have left since without its result, above 16

On release 1.5's RTL both pass. No waiting query is passed by more than 3
requests in any run, and slot 7's result leaves after 6 results of the
other slots.

Faults
------

``faults/packer_lowest_first.patch`` turns the packer's pick back into a
lowest-first one. Sign-off's ``faults`` check of the top plants it and
expects the bench to fail.

Running the checks
------------------

You write the patched sources and run the bench as sign-off does with::

    make r15-sources
    signoff run signoff/mazurka_1.5.toml --only design,bench --out OUT

Known limits of the checks
--------------------------

* A query that waits for the first batch of an expansion, for its neighbor
  list or for the filter is not checked by the batch check, nor is one with
  both batch slots outstanding. Requests of other slices are not counted.
* A design that lets a batch be passed 16 times passes. Under seeds 2 and 3
  of the batch phase release 1.4 reached exactly 16 and passed. Under seed
  8 the packer's fault, planted in release 1.5, passed with at most 7
  requests, since the filter's change moves the traffic. The phase takes
  seed 1, under which release 1.4 and the fault both fail and release 1.5
  passes with at most 3. The fault failed under 11 of the seeds 1 to 12.
* The clear phase watches one slot of one slice, with hop limit 1 and every
  agent at its fastest. Its count starts at slot 7's command, so it includes
  the wait for slot 7's own clear, and a weaker fix that lets a line wait
  through a few clears would pass.
* The expected results of both phases come from the bench's own search. The
  clear phase's commands are made up in the bench and checked against that
  search only.
