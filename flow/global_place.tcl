# Global placement stage

source flow/setup.tcl
open_stage power_grid

# Spread the cells, timing and routing aware
global_placement -density $place_density -timing_driven -routability_driven

save_stage global_place
