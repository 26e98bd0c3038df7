# Mazurka-GSS top level, release 1.2: sign-off configuration
include = ["signoff/mazurka.limits.toml", "signoff/mazurka.sources.toml", "signoff/mazurka.common.toml"]
design = "build/eco/counter_clear/src/design.json"
patience = 3

# Build folder of the slice whose views the top places, and its sign-off report
[vars]
slice = "build/r12/search_slice"
slice_report = "build/signoff/search_slice_1.2/report.json"

[files]
synth = "build/r12/mazurka/synth.v"
def = "build/r12/mazurka/final.def"
gds = "build/r12/mazurka/final.gds"

# The chip takes release 1.2 in place of release 1.1, so the top keeps the
# outline, ports and pins of the routed top of release 1.1
[frozen]
start = "build/eco/counter_clear/mazurka/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the chip with nothing around it changed"

# Setup margin kept through the area and power recovery: 5% of the period at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0625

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
