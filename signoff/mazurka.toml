# Mazurka-GSS top level: sign-off configuration
include = ["signoff/mazurka.limits.toml", "signoff/mazurka.sources.toml", "signoff/mazurka.common.toml"]
design = "design.json"
patience = 3

# Build folder of the slice whose views the top places, its sign-off report,
# and the functional constraints of the grade
[vars]
slice = "build/search_slice"
slice_report = "build/signoff/search_slice/report.json"
func_sdc = "constraints/mazurka_func.sdc"

[files]
synth = "build/mazurka/synth.v"
def = "build/mazurka/final.def"
gds = "build/mazurka/final.gds"
