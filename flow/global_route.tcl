# Global route stage

set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
open_stage clock_tree

# Route the nets on the gcell grid, keeping a quarter of each layer in hand
set_global_routing_layer_adjustment M2-[lindex [split $routing_layers -] 1] 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair slew, load, setup and hold on the global routes, and route the
# repaired nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$global_route_hold_repair} {
  repair_hold $hold_margin
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# Report the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
save_stage global_route
