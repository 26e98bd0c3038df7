# Search slice, release 1.3 (900 MHz speed grade): sign-off configuration
include = "signoff/search_slice_900.limits.toml"
design = "designs/search_slice_900.json"

[files]
synth = "build/r13/search_slice/synth.v"
def = "build/r13/search_slice/final.def"
gds = "build/r13/search_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/search_slice_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/search_slice_shift.sdc"]

# Port budgets at 1.111 ns, from the top's measured share of each path
# through a slice pin: the cache line stream, the returned distances, and the
# other inputs, with one budget for every output
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.79]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*", "ids_*", "res_*", "bist_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.72]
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
