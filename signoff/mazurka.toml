# Mazurka-GSS top level: sign-off configuration
include = ["signoff/mazurka.limits.toml", "signoff/mazurka.sources.toml", "signoff/mazurka.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mazurka/synth.v"
def = "build/mazurka/final.def"
gds = "build/mazurka/final.gds"
