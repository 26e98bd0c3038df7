# Search slice, functional mode of the 900 MHz speed grade (release 1.3)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable, low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the top's corridor registers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, split between the top and the slice at 1111 ps from the top's
# measured share of each path through a slice pin (run record Timing of
# release 1.2 at 900 MHz). The cache line stream reaches the slice early and
# its registers take the most time inside, and the returned distances come
# last from the corridors.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set line_inputs [get_ports line_* -filter "direction == input"]
set return_inputs [get_ports ret_* -filter "direction == input"]
set other_inputs [get_ports {cmd_* ids_* res_* bist_* rst_n scan_*} -filter "direction == input"]
set_input_delay {*}$outside -max 700 $line_inputs
set_input_delay {*}$outside -max 790 $return_inputs
set_input_delay {*}$outside -max 740 $other_inputs
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 720 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
