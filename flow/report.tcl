# Timing report of the placed design in functional mode

source flow/setup.tcl

# Hold scan off, as sign-off does
set scan_free 0
open_stage detail_place
estimate_parasitics -placement

# Stop on gaps in the constraints: unclocked registers, unconstrained endpoints,
# loops. Endpoints behind a hardened block with no timing view yet are not judged.
set blind [lmap block $hardened_blocks { expr {[file exists $::env(FLOW_BUILD)/$block/${block}_slow.lib] ? [continue] : $block} }]
set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {![llength $blind]} {
  lappend checks -unconstrained_endpoints
} else {
  puts "flow: unconstrained endpoints not judged, since $blind has no timing view yet"
}
with_output_to_variable gaps { check_setup -verbose {*}$checks }
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "report: the constraints leave gaps"
}
puts "flow: check_setup finds no gap in the constraints"

# Write the reports
set reports $build/reports
report_worst_slack -max -digits 1 > $reports/placed_wns.rpt
report_tns -digits 1 >> $reports/placed_wns.rpt
report_worst_slack -min -digits 1 >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_drv.rpt
report_design_area > $reports/placed_area.rpt

puts "flow: setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts "flow: hold wns [format %.1f [worst_slack -min]] ps"
