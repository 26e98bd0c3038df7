# Detailed route stage

set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
open_stage global_route

# Route on the tracks
lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# The router cures antenna violations at the end of its run; report what is left
check_antennas -report_file $build/reports/antenna.rpt

# Fill every gap in the rows with decaps and fillers of each threshold
# voltage, since a cell's implant must match its neighbours'. The taps stay.
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage detail_route
