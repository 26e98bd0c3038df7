# Mazurka-GSS top level: faults of the counter clear, for every top that carries it

# Mutants of the counter clear, each a patch of the patched copy of mz_regs.
# The last two change only the count of the cycle in which a clear is taken,
# which the ports leave free, so the directed bench judges them.
[[fault]]
patch = "eco/counter_clear/faults/clear_lost_hits.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/clear_swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/clear_also_distances.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/clear_at_merge_max.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/count_wins_distances.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/count_wins_merges.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/clear_needs_data.patch"
fails = "bench"

[[fault]]
patch = "eco/counter_clear/faults/count_kept_distances.patch"
command = "eco/counter_clear/verify_clear.sh RTL build/eco/counter_clear/src/design.json"
says = "with a count 0 edges from the take"

[[fault]]
patch = "eco/counter_clear/faults/count_coincident_merges.patch"
command = "eco/counter_clear/verify_clear.sh RTL build/eco/counter_clear/src/design.json"
says = "with a count 0 edges from the take"
