# Mazurka-GSS top level, release 1.5: faults of its sources

# Mutants of the counter clear, each a patch of the patched copy of mz_regs,
# which make writes from eco/counter_clear/faults for the sources of release 1.5.
# The last two change only the count of the cycle in which a clear is taken,
# which the ports leave free, so the directed bench judges them.
[[fault]]
patch = "build/oldest_batch/faults/clear_lost_hits.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/clear_swapped.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/clear_also_distances.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/clear_at_merge_max.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/count_wins_distances.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/count_wins_merges.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/clear_needs_data.patch"
fails = "bench"

[[fault]]
patch = "build/oldest_batch/faults/count_kept_distances.patch"
command = "eco/counter_clear/verify_clear.sh RTL build/oldest_batch/src/design.json"
says = "with a count 0 edges from the take"

[[fault]]
patch = "build/oldest_batch/faults/count_coincident_merges.patch"
command = "eco/counter_clear/verify_clear.sh RTL build/oldest_batch/src/design.json"
says = "with a count 0 edges from the take"

# The result drain's round-robin pick turned back into a lowest-first pick,
# which make writes from release 1.4's fault for this copy, and which the
# bench's fairness phase must catch
[[fault]]
patch = "build/oldest_batch/faults/drain_lowest_first.patch"
fails = "bench"

# The batch packer's pick by age turned back into a lowest-first pick, which
# the bench's batch overtaking check must catch
[[fault]]
patch = "eco/oldest_batch/faults/packer_lowest_first.patch"
fails = "bench"

# The queue merger taking the second batch head where both queue heads equal
# both batch heads, so that one ID enters the queue twice, which the filter
# run's pair of IDs brought back by lost filter tags must catch
[[fault]]
patch = "tests/faults/merge_equal_heads.patch"
fails = "bench"
