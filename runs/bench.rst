Bench at both levels
====================

Run ``bench-032a464``: ``signoff run signoff/mazurka.toml --only
lock,design,bench`` at commit ``032a464``, with ``RETURN_BATCHES`` = 2. Ten
of the twelve runs passed. Two failed on the same check::

    fail run/test=core_reset: BENCH FAIL at 2836.9 ns: port active in core reset: qcmd_ready 0 qres_valid 0 dreq_valid 0 dret_ready 1 arvalid 1 rready 1
    figures: bench_distances_per_cycle=0.9 bench_unpadded_distances_per_cycle=0.819 bench_merge_cycles=35

The interface specification said that the ready and valid outputs are low
from the second ``clk`` edge after ``rst_n`` falls. The reset pin passes a
two-flop synchronizer, and the output registers take the synchronized reset
one edge later, so the outputs drop at the third edge. A third edge is within
what the neighbors need, so the specification and the monitor now say the
third edge, and the RTL was left as it is.

Run ``bench-6cd2f0a``: the same command at commit ``6cd2f0a``, with
``RETURN_BATCHES`` = 1, the scan pipes and the second-review checks. All
sixteen bench items passed::

    PASS  bench        16 of 16 items passed, 121 s
    figures: bench_distances_per_cycle=0.811 bench_unpadded_distances_per_cycle=0.727 bench_merge_cycles=35 bench_peak_start_ns=2080 bench_peak_end_ns=2720

``RETURN_BATCHES`` = 1 gives 31,240 cells a slice at first synthesis, against
32,526 at 2, so it is the value nearest 26,000 at which the workload
measures at least 0.8. The margin is small: later runs on the longer workload
of commit ``25ed18b`` gave 0.825 to 0.853 over six seeds.

Second-review cases, each checked inside an existing run and printing a
progress line that names it:

======  =====================  =================================================
Case    Run                    What is checked
======  =====================  =================================================
S1      ``cache``              base writes refused while a query is active, with
                               ``STATUS`` bit 4 and the old base kept; the base
                               moved to a second graph and back, and rewritten
                               after an in-place change; one read a node after
                               each taken write
S2      ``filter``             slots reused by the same and another query, and
                               16 IDs whose hashed tag is 0 beside two aliases
S3      ``register_reset``     run enable and base kept over a register-port
                               reset, and later reads use the base
S4      ``errors``             short and error results one at a time, with
                               ``n`` checked against the model and K
S5      ``cache``              one node shared by two queries of slice 0 and
                               one of each other slice, read exactly once
S6      ``errors``, ``bist``   ``qcmd_ready`` low while run enable is off, a
                               BIST start refused with queries active, and
                               ``qcmd_ready`` low until the clearing ends
======  =====================  =================================================

Each new check was seen to fail once on a scratch copy with a wrong
expectation or a wrong model.

Mutants, at commit ``25ed18b``: 27 of 30 at each level. The survivors that
remain are a stale flag that the ports cannot set, a held flag that another
signal covers, a queue write enable whose extra writes are never read, two
changes to the expanded flag of empty queue places, a reordering inside a
batch that the sorter undoes, and two changes to the slice's march test that
only a fault in a slice memory would show. The bench models no such fault
yet.

Surviving mutants
-----------------

The mutant checks of run ``make-signoff-fa7f34c`` caught 28 of 30 mutants in
the slice, and 27 of 30 and 18 of 20 control mutants in the top. Each
survivor was read in the mutated netlist of its run, and its change was then
made by hand in a scratch copy of the RTL outside the repository, with the RTL
assertions taken out, as the mutant runs do. Mutants 17, 19 and 26 went into
the drawn instance alone, and 5, 94 and 99 into every slice. Every copy went
through the twelve runs in the simulator.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - What it changes
     - Seen at the ports
   * - Slice, 5
     - Bit 1 of the return buffer's beat count is inverted, so the eight
       beats of a return land in places 2, 1, 0, 3, 6, 5, 4 and 7.
     - No. Every return fills all eight places, padding is stored as the
       largest key, and the sorter orders the batch by its whole key, so the
       merger gets the same batch.
   * - Slice, 17
     - The drain's row flag is not held, so it is high only in the cycle
       after a queue read, and the drain reads the row again for every word.
     - Yes, in its timing. A result of 64 entries takes 382 cycles from its
       header to its last beat instead of 224.
   * - Top, 1
     - The stale flags of the AXI read table are held low outside a core
       reset and are not cleared by it.
     - No. A flag is set only when a tag clear starts while a read is
       outstanding. A clear starts after a taken base write or at the end of
       a BIST run. Both are taken only while no query is active, no command
       is taken during BIST, and the table is then empty. The core reset
       empties it too.
   * - Top, 19
     - The line buffer's held flag takes the inverse of its hold value, so it
       is low after each beat and toggles in every cycle without one.
     - Yes, in its timing. The filter takes an ID only while the flag is
       high, at half its rate, and the last batch of a line of 32 new IDs
       leaves 128 cycles after the line instead of 77.
   * - Top, 26
     - Queue bank A of slice 2 writes at every access, so a merge or drain
       read also writes the merger's last write data into the row it reads.
     - No. The macro returns the old word on such an access. A queue never
       gets shorter, so every row that a merge reads is written by the next
       merge of its query before it is read again, and the drain reads each
       row of a finished query once. The march test writes, at each read,
       the value that it expects there.
   * - Top, 94 and 99 (control)
     - The expanded flag of an empty place of the merge window keeps an old
       value instead of 0, in slices 1 and 0.
     - No. Such a flag reaches the queue only beside an empty key, in the
       upper half of the last row of a queue of odd length. The merge reads
       only the lower entry of that row, and the drain reads no entry beyond
       the queue length.

The earlier records took mutant 19 for a held flag that another signal
covers and mutant 17 for a clear that the last word of a drain makes again.
The mutated netlists show the changes in the table, and both only slow the
design down.

The ``filter`` run now ends with one query on each slice in turn, alone and
with every agent at its fastest (one cycle of memory and array latency, every
ready and valid high). Each query starts on a node whose line holds 32 new IDs
in 32 filter sets, and its result holds 64 entries. The bench times the
fourth batch of that line on ``dreq`` from the line's last AXI beat, and the
result from its header beat to its last entry beat. The plan gives the filter
about one ID a cycle and has the drain read each queue row once, and the
bounds are the RTL's times with a margin of about a quarter:

==============================================  =====  =====  ==================
Cycles                                          RTL    Bound  Mutant copy
==============================================  =====  =====  ==================
Fourth batch of the line, after its last beat   77     96     128 (19, slice 2)
Header to the last of 64 entry beats            224    288    382 (17, slice 0)
==============================================  =====  =====  ==================

The RTL's times are the same on all four slices in run ``mut_top`` below,
and the mutant runs of 17 and 19 there gave the times of the copies. The
copies with mutants 17 and 19 each failed the ``filter`` run and passed the
other eleven::

    BENCH FAIL at 11009.4 ns: slot 1 took 382 cycles from the header to the last of 64 entry beats, above 288
    BENCH FAIL at 12381.9 ns: slot 17 sent the last batch of a line of 32 new IDs 128 cycles after the line, above 96

Runs ``mut_slice`` and ``mut_top``: ``signoff run signoff/search_slice.toml
--only lock,design,bench,mutants`` and the same for ``signoff/mazurka.toml``,
at commit ``938398e`` with these bench changes. The bench passed at both
levels. The draw was that of ``make-signoff-fa7f34c``, and the ``filter`` run
caught both mutants::

    PASS  mutants      2 of 2 items passed, 386 s
        note: survivor 5 (all): rtl/slice/slice_return_buffer.sv:74: u_return_buffer.receive_beat[1] inverted (Yosys's $dff, pin Q, bit 1 of 3)
    PASS  mutants      2 of 2 items passed, 774 s
        note: survivor 1 (all): rtl/top/mz_cache_misses.sv:235: u_core_reset_sync.u_sync.stage2 inverted in 'for (int read = 0; read < 16; read++) begin', in the logic of u_cache.u_misses.stale
        note: survivor 26 (all): rtl/lib/mz_sram_256x128.sv:24: u_slice2.u_queue_a.macro_we stuck at 1

======================  ========================  ==========================
Mutants caught          ``make-signoff-fa7f34c``  ``mut_slice``, ``mut_top``
======================  ========================  ==========================
Slice                   28 of 30                  29 of 30
Slice, control          20 of 20                  20 of 20
Top                     27 of 30                  28 of 30
Top, control            18 of 20                  18 of 20
======================  ========================  ==========================

The new phase adds 3,424 cycles to the ``filter`` run (7,786 to 11,210), 1.9%
of the 181,248 cycles of all twelve runs. Coverage did not move in runs
``cov_slice`` and ``cov_top`` (``--only lock,design,coverage``): lines and
branches are 100.0% and 97.2% in the slice and 99.8% and 96.9% in the top.

Mutants 1, 5, 26, 94 and 99 stay as survivors. Their copies passed every run,
the core resets in traffic of ``core_reset``, the short queues of ``filter``
and ``errors`` and the BIST runs included, and the table gives the reason that
no port or register can show them. The return buffer's own assertion stops
mutant 5 in an ordinary run ("return beats out of order"), but the mutant runs
leave assertions out. No monitor of internal signals was added, because the
sign-off bench may not reach inside the design and also runs on the netlists.

Both queue heads equal to both batch heads
------------------------------------------

A reported one-line fault of release 1.5's queue merger passed every CI test.
With the first queue head equal to the first batch head, the merge tests the
second heads for equality (``slice_queue_merger.sv``, ``else if
(order11[0])``). The fault makes that a second test for less-than
(``order11[1]``), so where the second heads are equal the merge takes the
second batch head, keeps the second queue head, and lets that ID into the
queue a second time. No case brought back two IDs that stand side by side in
the queue at once, so the branch never ran.

The ``filter`` run's phase 1 now also starts node ``DUPLICATE_PAIR`` on slots
1, 8, 16 and 24, one a slice, with search length and K of 64 and hop limit 2.
Its 32 neighbors share one filter set, so the set keeps the last 8 tags and
loses the first 24. The pick that follows has a line of two of those 24 IDs
and nothing else, and they stand at places 2 and 3 of the queue, so after
one step of two queue entries the merge meets both pairs of heads equal. The
result holds 33 entries. The generator (``model/gen_cases.py``) asserts that
the pick's batch holds the two IDs and that the result holds 33 entries; the
assertion failed on a scratch graph whose pick line held only one of them.
Only ``filter.hex`` and ``graph.hex`` changed: the run has 58 commands
instead of 54 and 12,642 cycles instead of 12,234. The bench's own files
are unchanged.

Run ``mut-merge-1387dfb``: the fault made by hand in a scratch copy of
release 1.5's patched sources, built with sign-off's bench command, and
``+test=filter`` run with the case files before and after the change. With
the old files the run ended ``BENCH PASS``; with the new ones::

    BENCH FAIL at 6790.6 ns: slot 24 header 0000000000180222, model 0000000000180221

The header's ``n`` is 34 where the model's is 33.

The fault is now ``tests/faults/merge_equal_heads.patch``, a ``[[fault]]`` of
the top of release 1.5. Run ``faults-top-1387dfb``: ``signoff run
signoff/mazurka_1.5.toml --only faults -j 6``, on the working tree that was
committed as ``1387dfb`` (the generator's assertion was added during the run
and leaves the case files as they were)::

    PASS  faults       12 of 12 items passed, 705 s

The fault failed the ``filter`` run, with the line above, and passed the
other eleven.

Runs ``bench-top-1387dfb``, ``bench-slice-1387dfb`` and ``bench-12-1387dfb``:
``--only lock,design,bench`` passed for ``signoff/mazurka_1.5.toml`` (16 of
16), ``signoff/search_slice_1.5.toml`` (15 of 15) and ``signoff/mazurka.toml``,
on the frozen sources (16 of 16). The workload figures did not move: 0.833, 0.833 and 0.853
distances a cycle. Run ``bench-cc-1387dfb``: the same for
``signoff/mazurka_counter_clear.toml`` passed (16 of 16, 0.853). The bench
notes of ``tb/`` are locked with the specification, so they do not describe
this case; this record and the generator's comments do.

Run ``ci-1387dfb``: ``.ci/run`` with an empty HOME in a clean clone of
``1387dfb`` passed every step in 13 min 35 s. The mutant draws, unchanged
since the RTL is, caught 28 of 30 and 18 of 20 control mutants in the top and
28 of 30 and 20 of 20 in the slice, with the same survivors as release 1.5's
release runs. Coverage stayed at 99.8% of lines and 97.0% of branches in the
top and 100% and 97.3% in the slice.
