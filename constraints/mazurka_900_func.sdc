# Mazurka-GSS top level, functional mode of the 900 MHz speed grade (release 1.3)
#
# The 800 MHz grade's constraints with the core clock at 1111 ps and the
# crossing bounds derived from that period. The neighbours' delays at the chip
# ports stay in ps, since neither the abutted arrays nor the wires across the
# die get faster with the clock.

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take a 10% derate in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Register-port crossing. Address and write data are held while the request is up,
# and read data while the acknowledge is up. Each handshake signal passes a two-flop
# synchronizer, so the receiving side acts on held data two of its clock periods
# after they were launched at the earliest: 2222 ps into the core at 900 MHz, and
# 20 ns back into the register port. Every path between the clocks is bounded to
# one core clock period of this grade, 1111 ps, well inside that window.
# Bound the paths from the register port into the core: one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# Bound the paths from the core back to the register port: one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# Hold has no meaning across the asynchronous crossing into the core.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
# Hold has no meaning across the asynchronous crossing into the register port.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# The register-port reset also reaches the core's synchronizer of it, which samples
# it asynchronously. Bound that path to its input budget and one core period:
# 5000 ps and 1111 ps.
set_max_delay 6111 -ignore_clock_latency -from [get_ports csr_rst_n] -to [get_clocks clk]
# Hold has no meaning at the asynchronous reset's synchronizer in the core.
set_false_path -hold -from [get_ports csr_rst_n] -to [get_clocks clk]

# Scan enable, low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The dot-product array is abutted, the other neighbors are further.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports {dreq_* dret_*} -filter "direction == output"]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# Dot-product array
set_input_delay {*}$core -max 500 [get_ports {dreq_* dret_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {dreq_* dret_*} -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports {dreq_* dret_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {dreq_* dret_*} -filter "direction == output"]

# Memory network
set_input_delay {*}$core -max 560 [get_ports m_axi_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$core -max 560 [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports m_axi_* -filter "direction == output"]

# Host queue manager and core reset
set host_inputs [get_ports {qcmd_valid qcmd_data* qres_ready rst_n}]
set host_outputs [get_ports {qcmd_ready qres_valid qres_data*}]
set_input_delay {*}$core -max 680 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 680 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# Register port and its reset
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata* csr_rst_n}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$register_port -max 5000 $csr_inputs
set_input_delay {*}$register_port -min 0 $csr_inputs
set_output_delay {*}$register_port -max 5000 $csr_outputs
set_output_delay {*}$register_port -min 0 $csr_outputs

# Scan ports. Chain 19 is the register port's own and counts from its clock,
# every other chain and scan_en from the core clock.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 680 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 680 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register_port -max 680 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 680 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]
