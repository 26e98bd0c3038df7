# Mazurka-GSS top level, release 1.5: sign-off configuration
include = ["signoff/mazurka.limits.toml", "signoff/mazurka.sources.toml", "signoff/mazurka.common.toml",
  "signoff/mazurka_1.5.faults.toml"]
design = "build/oldest_batch/src/design.json"
patience = 3

# Build folder of the slice whose views the top places, its sign-off report,
# and the functional constraints of the grade
[vars]
slice = "build/r15/search_slice"
slice_report = "build/signoff/search_slice_1.5/report.json"
func_sdc = "constraints/mazurka_func.sdc"

[files]
synth = "build/r15/mazurka/synth.v"
def = "build/r15/mazurka/final.def"
gds = "build/r15/mazurka/final.gds"

# The chip takes release 1.5 in place of release 1.4, so the top keeps the
# outline, ports and pins of release 1.4's routed top, rebuilt from this commit
[frozen]
start = "build/r14/mazurka/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 in the chip with nothing around it changed"

# Setup margin kept through the area and power recovery: 5% of the period at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0625
