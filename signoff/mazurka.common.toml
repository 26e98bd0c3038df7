# Mazurka-GSS top level: modes, macros, crossings and allowances of every
# configuration of the top

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
lef = "$slice/search_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/search_slice_slow.lib", typical = "$slice/search_slice_typical.lib", fast = "$slice/search_slice_fast.lib" }
report = "$slice_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Register port: a four-phase request and acknowledge carry each access into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.cross_req", "u_csr_bridge.core_ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.cross_address", "u_csr_bridge.cross_wdata", "u_csr_bridge.cross_write"]
reason = "loaded before the request rises and held until the acknowledge returns; clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.core_rdata_hold"]
to = ["u_csr_bridge.csr_rdata"]
reason = "loaded with the acknowledge and held until the request falls; csr_clk takes it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_reset_core_sync.u_sync.stage1"]
reason = "the register-port reset pin is also synchronized into clk, where it ends an access that the core has taken"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.stage2"]
reason = "the synchronized core reset is taken into csr_clk through a two-flop synchronizer, so that the register port can hold clk accesses while the core is in reset"

# Fixed fields and ignored bits of the ports
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one line of two 64-byte beats in an INCR burst, as the interface specification says in section Memory network (AXI4 read manager)"

[[allow]]
what = "unread_input"
names = ["dret_dists[31]", "dret_dists[63]", "dret_dists[95]", "dret_dists[127]", "dret_dists[159]", "dret_dists[191]", "dret_dists[223]", "dret_dists[255]"]
reason = "bit 31 of each returned distance is ignored, as the interface specification says in section Search"

[[allow]]
what = "unread_input"
names = ["qcmd_data[59]", "qcmd_data[60]", "qcmd_data[61]", "qcmd_data[62]", "qcmd_data[63]"]
reason = "reserved bits of a query command, ignored by the interface specification, section Query commands"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_rlast"]
reason = "only rresp bit 1 marks an error, and the beat count of each read ID ends a line; the RTL checks rlast only in an assertion"

# Peak load: the workload's busiest window of 512 cycles, as the workload run
# itself finds it
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
