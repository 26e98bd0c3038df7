# Power grid stage

source flow/setup.tcl
open_stage scan_swap

# Build the grid and check that every supply pin reaches it
source flow/$level/power_grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
