# Timing ECO on the routed database

set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
open_stage detail_route
set_propagated_clock [all_clocks]
lassign [split $routing_layers -] bottom top
set rules $platform/rcx_patterns.rules

# Time the routed layout on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "flow: routed setup wns %.1f ps, hold wns %.1f ps" $setup_before $hold_before]

# Repair what is left: take the fillers out, resize and buffer on the
# extracted wires, route and extract again, then fill the rows anew
remove_fillers
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count what the router's checker and the antenna check still find
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

extract_parasitics -ext_model_file $rules -for_timing
puts [format "flow: after the ECO setup wns %.1f ps (was %.1f), hold wns %.1f ps (was %.1f)" \
  [worst_slack -max] $setup_before [worst_slack -min] $hold_before]
save_stage eco
