# Final views of a level

set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
open_stage eco

# Write the layout and netlist before extraction, which drops the router's patches
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
save_stage final

# Extract once: the kit has one set of extraction rules, so the file of
# each corner holds the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach view {slow typical fast} {
  write_spef $build/final_$view.spef
}
read_spef $build/final_slow.spef

# Report the final timing in functional mode at both corners
set reports $build/reports
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_tns -digits 1 >> $reports/final_wns.rpt
report_worst_slack -min -digits 1 >> $reports/final_wns.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_clock_skew.rpt
report_clock_latency -digits 1 > $reports/final_clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# Mean clock arrival at the registers, and at each hardened block's clock
# pin, early and late
foreach kit_corner $corners {
  puts [format "flow: clk reaches the registers at %.1f ps on average at %s" [mean_clock_arrival clk $kit_corner] $kit_corner]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} continue
  foreach kit_corner $corners {
    with_output_to_variable arrival { report_arrival -scene $kit_corner -digits 1 [get_pins [$inst getName]/clk] }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> early late]} {
      puts "flow: clk reaches [$inst getName]/clk at $early to $late ps at $kit_corner"
    } else {
      error "final: no clock arrival at [$inst getName]/clk"
    }
  }
}

puts [format "flow: final setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_scenes

# Report the paths from scan_en, which shift mode alone times
set_mode shift
report_checks -path_delay min_max -from [get_ports scan_en] -format full_clock_expanded -digits 1 \
  > $reports/final_scan_en.rpt
foreach kit_corner $corners {
  puts [format "flow: scan_en at %s setup slack %.1f ps, hold slack %.1f ps" $kit_corner \
    [get_property [lindex [find_timing_paths -path_delay max -from [get_ports scan_en] -scenes shift_$kit_corner] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -from [get_ports scan_en] -scenes shift_$kit_corner] 0] slack]]
}
set_mode func
