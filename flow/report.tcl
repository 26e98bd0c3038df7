# Timing report of the placed design in functional mode

source flow/setup.tcl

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
with_output_to_variable area { report_design_area }
set area_report [open $reports/placed_area.rpt w]
puts $area_report [string trim $area]
close $area_report

# Count the cells by threshold voltage, without macros and tap cells
set counts {L 0 R 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set vt other
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set cell_report [open $reports/placed_cells.rpt w]
dict for {vt count} $counts {
  puts $cell_report [format "%-6s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $cell_report [format "%-6s %6d" total $total]
close $cell_report

puts "flow: setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts "flow: hold wns [format %.1f [worst_slack -min]] ps"
puts "flow: [string trim $area]"
puts [format "flow: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), other %d" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts other]]
