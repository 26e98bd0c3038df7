# Floorplan stage

source flow/setup.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $level
read_sdc $func_sdc
source $platform/setRC.tcl

# Lay out the level
source flow/$level/floorplan.tcl

save_stage floorplan
write_def $build/floorplan.def
