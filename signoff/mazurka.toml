# Mazurka-GSS top level: sign-off configuration
include = "signoff/mazurka.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mazurka/synth.v"
def = "build/mazurka/final.def"
gds = "build/mazurka/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mazurka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mazurka_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "search_slice"
lef = "build/search_slice/search_slice.lef"
gds = "build/search_slice/final.gds"
lib = { slow = "build/search_slice/search_slice_slow.lib", typical = "build/search_slice/search_slice_typical.lib", fast = "build/search_slice/search_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
