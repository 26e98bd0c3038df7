# Timing ECO on the routed database

set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
open_stage detail_route
lassign [split $routing_layers -] bottom top
set rules $platform/rcx_patterns.rules

# Time the routed layout on extracted wires
extract_for_timing $rules
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "flow: routed setup wns %.1f ps, hold wns %.1f ps" $setup_before $hold_before]

# Repair what is left: take the fillers out, resize and buffer on the
# extracted wires, route and extract again, then fill the rows anew
remove_fillers
repair_routed $eco_setup_margin $eco_hold_margin $rules $bottom $top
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
check_routes $bottom $top $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

extract_for_timing $rules
puts [format "flow: after the ECO setup wns %.1f ps (was %.1f), hold wns %.1f ps (was %.1f)" \
  [worst_slack -max] $setup_before [worst_slack -min] $hold_before]
save_stage eco
