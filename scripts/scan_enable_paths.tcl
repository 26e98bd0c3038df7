# Worst scan_en paths of a final layout in shift mode

set level  $::env(SCAN_LEVEL)
set corner $::env(SCAN_CORNER)
set build  $::env(SCAN_BUILD)
source scripts/final_session.tcl

# Read the shift constraints as sign-off does, on the built tree
set ::clock_tree_built 1
source constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Report the worst hold and setup path from scan_en to each clock's registers
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set ends [all_registers -clock $clock -data_pins]
  if {[llength $ends] == 0} {
    continue
  }
  foreach delay {min max} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $delay path from scan_en to the $clock registers"
    }
    set path [lindex $paths 0]
    puts [format "scan_en: %s %s at %s to %s, slack %.1f ps" $delay $clock $corner \
      [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    report_checks -from [get_ports scan_en] -to $ends -path_delay $delay -fields {slew cap fanout} -digits 1
  }
}
