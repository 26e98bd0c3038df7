# Mazurka-GSS top level, release 1.3 (900 MHz speed grade): sign-off configuration
include = ["signoff/mazurka_900.limits.toml", "signoff/mazurka.sources.toml", "signoff/mazurka.common.toml",
  "signoff/mazurka_counter_clear.faults.toml"]
design = "build/eco/counter_clear/src/design_900.json"
patience = 3

# Build folder of the slice whose views the top places, its sign-off report,
# and the functional constraints of the grade
[vars]
slice = "build/r13/search_slice"
slice_report = "build/signoff/search_slice_900/report.json"
func_sdc = "constraints/mazurka_900_func.sdc"

[files]
synth = "build/r13/mazurka/synth.v"
def = "build/r13/mazurka/final.def"
gds = "build/r13/mazurka/final.gds"

# The faster part takes release 1.3 in the place of release 1.2, so the top
# keeps the outline, ports and pins of release 1.2's routed top
[frozen]
start = "build/r12/mazurka/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 takes release 1.2's place in the chip's floorplan with nothing around it changed"
