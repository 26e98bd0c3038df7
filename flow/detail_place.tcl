# Detailed placement stage

source flow/setup.tcl
open_stage scan_stitch

# Buffer the ports and repair slew, load and fanout, which gives scan_en its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Connect the supplies of the new buffers
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Save the database, the DEF for the checks and sign-off, and the netlist for equivalence
save_stage detail_place
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v
