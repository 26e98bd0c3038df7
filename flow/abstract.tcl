# Abstract of a hardened block for the level above

source flow/setup.tcl
read_db $build/detail_place.odb

# Block every layer that the block uses, keeping its pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "flow: wrote $build/$level.lef"
}

# Time the block without input drivers and derates, which the level above
# applies itself. A driver left in would be counted into every arc.
file mkdir $build/abstract
set source [open constraints/${level}_func.sdc]
set view_sdc [open $build/abstract/view_$view.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

# Write this corner's view from the placed block, with ideal clocks and scan
# held off. Each corner has a session of its own, since a view written with
# several corners loaded takes the slow clock-to-output at every corner.
set scan_free 0
read_sdc $build/abstract/view_$view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib
puts "flow: wrote $build/${level}_$view.lib"
