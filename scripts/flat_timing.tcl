# Flat timing across both levels

set build    $::env(FLAT_BUILD)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set view     [dict get {SS slow TT typical FF fast} $corner]
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}

# Stop on anything missing, since a path that is not read is not timed
foreach file [list $build/mazurka/final.v $build/search_slice/final.v \
                $build/mazurka/final_$view.spef $build/search_slice/final_$view.spef] {
  if {![file exists $file]} {
    puts "flat: missing $file"
    exit 1
  }
}

# Read the kit at this corner and both levels' final netlists
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $build/search_slice/final.v
read_verilog $build/mazurka/final.v
link_design -hier mazurka

# Parasitics of the top, then of each slice placement under its own path
read_spef $build/mazurka/final_$view.spef
foreach slice $slices {
  read_spef -path $slice $build/search_slice/final_$view.spef
}

# Constraints of the mode, against the built trees of both levels
set ::clock_tree_built 1
set grade [expr {[info exists ::env(SDC_GRADE)] ? $::env(SDC_GRADE) : ""}]
read_sdc constraints/mazurka[expr {$grade ne "" && $mode eq "func" ? "_$grade" : ""}]_$mode.sdc
set_propagated_clock [all_clocks]

# Every path, then those that cross a slice's edge in either direction
set setup [worst_slack -max]
set hold [worst_slack -min]
set edge_pins [get_pins -of_objects [get_cells $slices] -filter "direction != power && direction != ground"]
with_output_to_variable into_setup { report_checks -path_delay max -through $edge_pins -format end -digits 1 }
with_output_to_variable into_hold { report_checks -path_delay min -through $edge_pins -format end -digits 1 }
report_checks -path_delay max -through $edge_pins -digits 1 -format full_clock_expanded
report_checks -path_delay min -through $edge_pins -digits 1 -format full_clock_expanded
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Read the worst slack of the paths across a slice's edge, over every group
proc end_slack {text} {
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> required arrival slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    puts "flat: no path across a slice edge could be read"
    exit 1
  }
  return $worst
}
set boundary_setup [end_slack $into_setup]
set boundary_hold [end_slack $into_hold]

# Report and judge
set failed 0
foreach {name value} [list setup $setup hold $hold "edge setup" $boundary_setup "edge hold" $boundary_hold] {
  set ok [expr {$value >= 0}]
  puts [format "flat: %s %s %s wns %.1f ps: %s" $mode $corner $name $value [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    set failed 1
  }
}
exit $failed
