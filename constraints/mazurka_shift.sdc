# Mazurka-GSS top level, scan shift mode

# Shift clocks, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# The two clocks stay asynchronous in shift, and each chain has one clock. The
# functional crossing is bounded to one shift period.
# Bound the paths from the register port into the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# Bound the paths from the core back to the register port.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# Hold has no meaning across the asynchronous crossing into the core.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
# Hold has no meaning across the asynchronous crossing into the register port.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# The register-port reset also reaches the core's synchronizer of it, which samples
# it asynchronously. Bound that path to its input budget and one core period.
set_max_delay 12000 -ignore_clock_latency -from [get_ports csr_rst_n] -to [get_clocks clk]
# Hold has no meaning at the asynchronous reset's synchronizer in the core.
set_false_path -hold -from [get_ports csr_rst_n] -to [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets of the shift mode. scan_en is left free, so that the shift
# paths, the capture paths and the scan-enable tree are all timed. The
# register port, its reset and scan chain 19, which is the register port's
# own, count from csr_clk, every other port from clk. scan_en counts from
# both, since it also enables chain 19.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]
set core_inputs [get_ports {rst_n scan_en qcmd_valid qcmd_data* qres_ready m_axi_arready m_axi_r* dreq_ready dret_valid dret_tag* dret_dists*} -filter "direction == input"]
set core_outputs [get_ports {qcmd_ready qres_valid qres_data* m_axi_* dreq_* dret_ready} -filter "direction == output"]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata* csr_rst_n scan_in[19]}]
set register_outputs [get_ports {csr_ack csr_rdata* scan_out[19]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_port -max 2000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Give scan_en its budget against csr_clk too. The hold cuts between the two
# clocks would otherwise leave its paths to the csr_clk scan flops with no hold
# check at all.
set_input_delay {*}$register_port -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]
