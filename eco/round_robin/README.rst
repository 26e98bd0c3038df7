Round-robin picks of release 1.4
================================

Release 1.4 serves ended and waiting queries in turn. The frozen sources of
release 1.0 are not changed: ``rtl.patch`` holds the change to the RTL and
``tb.patch`` the change to the sign-off bench, and make applies both with
``patch -p1`` to a copy of the sources after the counter clear's patches of
release 1.1 (``make rr-sources`` writes the copy to
``build/round_robin/src``).

The design
----------

A result of different queries may leave in any order, as the interface
specification says in section Results, but no result may wait without bound.
In release 1.1 each slice's result drain took the lowest-numbered query that
had ended whenever it was free. The drain reads the queue banks only in the
cycles that merges leave free and sends at most one beat every two cycles, so
it is often the slower side, and a higher slot then waited for as long as its
slice had traffic.

Each point where queries or reads are picked lowest number first while new
requests can keep arriving now picks round robin, starting at the one after
the last served. After reset each pointer stands at the last entry, so the
first pick is the lowest, as before.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pick
   * - ``slice_result_drain``
     - the ended query whose result is sent next
   * - ``slice_query_control``
     - the query whose filter is cleared, and the query whose expansion
       request is sent
   * - ``slice_queue_merger``
     - the marking pass to run. A marking pass that has waited through one
       batch merge also starts before the next batch, so that a stream of
       batches cannot hold it back
   * - ``mz_cache_misses``
     - the memory read to issue

A result therefore waits for at most the results of the other seven slots of
its slice that ended before it. The return buffer of a slice holds one batch
(``RETURN_BATCHES`` is 1), and the cache's invalidation pick is served in
every cycle without a fill, so neither needs a turn. The batch packer's send
and the visited filter's choice between a clear and a held line are changed
by release 1.5's patches (``eco/oldest_batch``), whose notes say how they
pick.

The fairness run
----------------

``tb.patch`` adds an overtaking check to every run. A return's tag ``{slot,
batch}`` names its slot, slot s lies on slice s/8, and the model gives each
query's batches, so the bench sees the last return that a search needs. After
that edge at most 16 results (``OK`` or ``AXI_ERROR``) of other slots of the
slice may leave before the query's header. A search that ends after a lookup
that a cache hit does not show at the ports is not checked, nor are
rejections counted. The bench's own search of each command, as section Search
of the interface specification gives it, is compared with the model's records.

Sign-off allows a bench twelve runs, so the fairness case is the second phase
of the run ``+test=random +seed=11 +fairness``. The random test runs first, as
before, and the phase starts once it has passed its own checks and every
result has left. The phase seeds the random numbers with 5, takes a graph of
16M nodes, memory latencies of 1 to 100 cycles, array latencies of 1 to 64
with held returns sent in the order they became due, and ``qres_ready``
always high, and resets the core to drop the cached lists. From the phase's
start every slot but 7 takes a command (L = 64, K = 64, hop limit 1 to 3) once
its last result beat has left, and slot 7 takes one at cycle 20,000. Traffic
runs 3,000 cycles past slot 7's result, then the open queries finish. The
phase stops at the first query overtaken 17 times, and fails if it has not
ended by its cycle 50,000.

On the release 1.1 RTL the run fails in the phase: in the sign-off's
simulator slot 6 is overtaken for the 17th time in cycle 18,458 of the phase,
and in the simulator of the tool include slot 3 in cycle 17,104. On release
1.4 it passes with no query in any run overtaken more than 7 times, and slot
7's result leaves after 3 others. The twelve runs take about 9.3 s together
in the sign-off's simulator, and the workload run gives the same figures as
before.

Faults
------

``faults/drain_lowest_first.patch`` turns the drain's pick back into a
lowest-first one. Sign-off's ``faults`` check of the top plants it and
expects the bench to fail.

Running the checks
------------------

You write the patched sources and run the bench as sign-off does with::

    make rr-sources
    signoff run signoff/mazurka_1.4.toml --only design,bench --out OUT

Known limits of the check
-------------------------

* A query whose last expansion finds no new neighbor, or whose read fails,
  ends after a lookup that the ports do not show, and is not checked (none
  in the fairness phase, 6 to 10 in the random, filter and errors runs).
* A design that lets a query be overtaken up to 16 times passes, and the
  order in which the result port serves the four slices is not checked.
* The run's expected results come from the bench's own search, which is
  compared with the reference model's records of every run, so a misreading
  of the specification shared by both would not show.
* The order of memory reads is not checked by any run, so the round-robin
  issue of the cache's reads rests on its RTL alone.
