# Search slice, release 1.5: sign-off configuration
include = "signoff/search_slice.limits.toml"
design = "build/oldest_batch/src/designs/search_slice.json"

[files]
synth = "build/r15/search_slice/synth.v"
def = "build/r15/search_slice/final.def"
gds = "build/r15/search_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/search_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/search_slice_shift.sdc"]

# Port budgets: the top has 0.8 ns of each cycle on either side of a slice pin
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ret_dist[31]"]
reason = "bit 31 of a returned distance is ignored, as the interface specification says in section Search"

# Peak load: the workload's busiest window of 512 cycles, as the workload run
# itself finds it
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Setup margin kept through the area and power recovery: 5% of the period at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0625
