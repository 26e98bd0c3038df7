# Mazurka-GSS top level after the counter-clear ECO of release 1.1
include = ["signoff/mazurka.limits.toml", "signoff/mazurka.sources.toml", "signoff/mazurka.common.toml",
  "signoff/mazurka_counter_clear.swept.toml"]
design = "build/eco/counter_clear/src/design.json"
patience = 3


# Build folder of the slice whose views the top places, its sign-off report,
# and the functional constraints of the grade
[vars]
slice = "build/search_slice"
slice_report = "build/signoff/search_slice/report.json"
func_sdc = "constraints/mazurka_func.sdc"

[files]
synth = "build/eco/counter_clear/synth.v"
def = "build/eco/counter_clear/mazurka/final.def"
gds = "build/eco/counter_clear/mazurka/final.gds"

# The routed top of release 1.0, which the ECO patches in place
[frozen]
start = "build/mazurka/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed top of release 1.0, which the chip around it has placed and routed against"

# Targets of the ECO: no start cell moves, and the new cells stay within
# twice the 750 cells of the changed registers' fan-in cones in the patched
# netlist, as the cone script counts them
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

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
