# Search slice floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Measure cells and macros
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: cells %.1f um2, macros %.1f um2 in %d instances" $cell_area $macro_area [llength $macros]]

# Size the core from the starting utilization. The height is the slice band of
# the top's outline, snapped down to whole strap pitches so that the straps lie
# alike in every placement. The width is snapped to 0.432 um, where the site
# and the M5 tracks meet.
set height [expr {floor($core_height / $strap_pitch) * $strap_pitch}]
set width_grid [expr {$site_width * 8}]
set width [expr {($cell_area + $macro_area) / $core_utilization / $height}]
set width [expr {ceil($width / $width_grid) * $width_grid}]
if {[info exists core_width]} {
  set width $core_width
}
puts [format "flow: core %.3f x %.3f um, utilization %.3f" $width $height \
  [expr {($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros: two facing pairs, each with its pins toward the logic between
# the pair. The inner macros stand back to back with a gap inside their halos.
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set channel [expr {($width - 4 * $macro_width - $macro_back_gap) / 2}]
# Macro origins sit on a multiple of 2.16 um, where rows and M4 tracks meet, so
# that the SRAM pins land on tracks
set macro_y [expr {round(($height - $macro_height) / 2 / 2.16) * 2.16}]
set columns [list \
  0.0 \
  [expr {$macro_width + $channel}] \
  [expr {2 * $macro_width + $channel + $macro_back_gap}] \
  [expr {$width - $macro_width}]]
set orients {MY R0 MY R0}
set column 0
foreach pattern $macro_pairs {
  set pair [lsort [lmap inst $macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]]
  if {[llength $pair] != 2} {
    error "floorplan: $pattern matches [llength $pair] macros, not a pair"
  }
  foreach inst $pair {
    set x [expr {floor([lindex $columns $column] / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] \
      -orientation [lindex $orients $column]
    puts [format "flow: %s at %.3f %.3f %s" [$inst getName] $x $macro_y [lindex $orients $column]]
    incr column
  }
}
if {$column != [llength $macros]} {
  error "floorplan: [llength $macros] macros, $column of them in pairs"
}

# Cut the rows around the macros and add the taps. Row pieces under 14 um get
# no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Place the pins on the north and south edges, east half. Buses are not
# kept in groups, since a group must be unbroken and the straps break the edge.
set half [expr {$width / 2}]
foreach {edge patterns} [list top $pins_north bottom $pins_south] {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $half]-[format %.3f $width]
}
# Keep the pins off the M5 supply straps and their via stacks, whose landing
# pads on M4 leave no room for a pin's access wire beside them
set strap_gaps {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set span [format "%.3f-%.3f" [expr {$x - $strap_keepout}] [expr {$x + $strap_pair + $strap_keepout}]]
  lappend strap_gaps -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers $pin_side_layer -ver_layers $pin_layer -min_distance 3 -min_distance_in_tracks \
  -exclude left:* -exclude right:* \
  -exclude top:0-[format %.3f $half] -exclude bottom:0-[format %.3f $half] {*}$strap_gaps
