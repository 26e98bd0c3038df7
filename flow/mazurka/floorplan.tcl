# Top level floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Measure the slices, the top's macros and its cells
set slices {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $slice_pattern [$inst getName]]} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slices [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $slices]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices match $slice_pattern"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
puts [format "flow: slices %.3f x %.3f um, top cells %.1f um2, top macros %.1f um2" \
  $slice_width $slice_height $cell_area $macro_area]

# Count the wires that each corridor carries west of the top's region: the
# nets of the two west slices' pins on that side, and the west-edge ports
proc side_nets {side} {
  set nets {}
  foreach slice [lrange $::slices 0 1] {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set pin_y [[[$iterm getMTerm] getBBox] yMin]
      set north [expr {$pin_y > [[$slice getMaster] getHeight] / 2}]
      if {$north == ($side eq "north")} {
        dict set nets [$net getName] 1
      }
    }
  }
  set patterns [expr {$side eq "north" ? $::pins_west_north : $::pins_west_south}]
  foreach port [get_ports $patterns] {
    dict set nets [get_full_name $port] 1
  }
  return [dict size $nets]
}
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set corridor_need 0.0
foreach side {north south} {
  set wires [side_nets $side]
  set height [expr {$wires / ($track_share * $tracks_per_um)}]
  set corridor_need [expr {max($corridor_need, $height)}]
  puts [format "flow: %s corridor carries %d wires, %.1f um at %.0f%% of the M4 and M6 tracks" \
    $side $wires $height [expr {100 * $track_share}]]
}
set corridor_least [expr {max($corridor_min, $corridor_need)}]

# Size the outline. The top's region takes its cells and macros at its own
# utilization within the slices' band, and at least the width of its macro
# columns. The die is then a 5:1 rectangle, and the corridors take the height
# that the length leaves.
proc master_width {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return [um [[$inst getMaster] getWidth]]
    }
  }
  error "floorplan: no macro matches $pattern"
}
set macro_columns [expr {4 * ([master_width $data_pattern] + 2 * $macro_halo) + 2 * $data_channel \
  + max([master_width $tag_pattern], [master_width $id_table_pattern]) + $middle_logic}]
set region_least [expr {max($macro_columns, ($cell_area + $macro_area) / $top_utilization / $slice_height)}]
set length_least [expr {4 * $slice_width + 2 * $channel_width + $region_least}]
set height [expr {max($slice_height + 2 * $corridor_least, $length_least / $die_aspect)}]
set corridor [expr {ceil(($height - $slice_height) / 2 / $row_height) * $row_height}]
set height [expr {$slice_height + 2 * $corridor}]
set width [expr {ceil($die_aspect * $height / ($site_width * 8)) * $site_width * 8}]
# A release that keeps an earlier abstract keeps its outline, whatever the
# slices' size: the corridors take the height beside the slices, and the top's
# region the length beside them and the channels
if {[info exists die_size]} {
  lassign $die_size width height
  set corridor [expr {($height - $slice_height) / 2}]
  if {abs($corridor / $row_height - round($corridor / $row_height)) > 1e-6 || $corridor < $corridor_least} {
    error [format "floorplan: a %.3f um high die leaves corridors of %.3f um, off the rows or under %.3f um" \
      $height $corridor $corridor_least]
  }
}
set region [expr {$width - 4 * $slice_width - 2 * $channel_width}]
# A release may keep an earlier top region, centred in the die, so that the
# top's macros, logic and tree stand where they were closed; the slices then
# leave the die's two ends empty
set end_margin 0.0
if {[info exists top_region_width]} {
  if {$top_region_width > $region} {
    error [format "floorplan: a top region of %.3f um does not fit beside the slices, which leave %.3f um" \
      $top_region_width $region]
  }
  set end_margin [expr {($region - $top_region_width) / 2}]
  set region $top_region_width
}
if {$region < $region_least} {
  error [format "floorplan: the top's region is %.3f um wide, under the %.3f um that it needs" $region $region_least]
}
puts [format "flow: die %.3f x %.3f um, corridors %.3f um, top region %.3f um wide, %.3f um empty at each end" \
  $width $height $corridor $region $end_margin]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices: west pair as drawn, east pair mirrored about the vertical
# axis, so that the edge with the pins faces the top's region
set region_left [expr {$end_margin + 2 * $slice_width + $channel_width}]
set slice_x [list $end_margin [expr {$end_margin + $slice_width + $channel_width}] \
  [expr {$region_left + $region}] [expr {$region_left + $region + $slice_width + $channel_width}]]
foreach inst $slices x $slice_x orient {R0 R0 MY MY} {
  set x [expr {round($x / 0.432) * 0.432}]
  place_macro -macro_name [$inst getName] -location [list $x $corridor] -orientation $orient
  puts [format "flow: %s at %.3f %.3f %s" [$inst getName] $x $corridor $orient]
}

# Place the top's macros in its region: the data macros in two facing pairs,
# the tag at the north end of the middle column, beside the coalescer, and the
# ID table at its south end
proc matching {pattern} {
  return [lsort [lmap inst $::macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]]
}
set data [matching $data_pattern]
set tag [matching $tag_pattern]
set id_table [matching $id_table_pattern]
if {[llength $data] != 4 || [llength $tag] != 1 || [llength $id_table] != 1} {
  error "floorplan: [llength $data] data macros, [llength $tag] tags, [llength $id_table] ID tables"
}
set data_width [um [[[lindex $data 0] getMaster] getWidth]]
set data_height [um [[[lindex $data 0] getMaster] getHeight]]
set region_right [expr {$region_left + $region}]
set data_y [expr {$corridor + round(($slice_height - $data_height) / 2 / 2.16) * 2.16}]
set data_x [list \
  [expr {$region_left + $macro_halo}] \
  [expr {$region_left + $macro_halo + $data_width + $data_channel}] \
  [expr {$region_right - $macro_halo - 2 * $data_width - $data_channel}] \
  [expr {$region_right - $macro_halo - $data_width}]]
foreach inst $data x $data_x orient {MY R0 MY R0} {
  set x [expr {floor($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orient
  puts [format "flow: %s at %.3f %.3f %s" [$inst getName] $x $data_y $orient]
}
set middle_left [expr {[lindex $data_x 1] + $data_width + 2 * $macro_halo}]
set middle_right [expr {[lindex $data_x 2] - 2 * $macro_halo}]
set tag_height [um [[[lindex $tag 0] getMaster] getHeight]]
set tag_x [expr {floor($middle_left / $site_width) * $site_width}]
set tag_y [expr {floor(($corridor + $slice_height - $tag_height) / 2.16) * 2.16}]
place_macro -macro_name [[lindex $tag 0] getName] -location [list $tag_x $tag_y] -orientation MY
set table_width [um [[[lindex $id_table 0] getMaster] getWidth]]
set table_x [expr {floor(($middle_right - $table_width) / $site_width) * $site_width}]
set table_y [expr {ceil($corridor / 2.16) * 2.16}]
place_macro -macro_name [[lindex $id_table 0] getName] -location [list $table_x $table_y] -orientation R0
puts [format "flow: tag at %.3f %.3f, ID table at %.3f %.3f" $tag_x $tag_y $table_x $table_y]

# Cut the rows around the slices and macros, drop the channels' short rows,
# and add the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Place the pins: north and south over the top's region on M5, west in the corridors on M4
proc group_pins {patterns region {grouped 1}} {
  set names {}
  foreach pattern $patterns {
    set group [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {$grouped} {
      set_io_pin_constraint -group -order -pin_names $group
    }
    lappend names {*}$group
  }
  set_io_pin_constraint -pin_names $names -region $region
}
set over_region [format "%.3f-%.3f" $region_left $region_right]
# North and south buses are not kept in groups, since a group must be
# unbroken and the M5 straps break those edges
group_pins $pins_north top:$over_region 0
group_pins $pins_south bottom:$over_region 0
group_pins $pins_west_north left:[format "%.3f-%.3f" [expr {$height - $corridor}] $height]
group_pins $pins_west_south left:[format "0-%.3f" $corridor]
# Keep the north and south pins off the M5 supply straps and their via stacks
set strap_gaps {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set span [format "%.3f-%.3f" [expr {$x - $strap_keepout}] [expr {$x + $strap_pair + $strap_keepout}]]
  lappend strap_gaps -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers M4 -ver_layers M5 {*}$strap_gaps -exclude right:* \
  -exclude top:0-[format %.3f $region_left] -exclude top:[format %.3f $region_right]-[format %.3f $width] \
  -exclude bottom:0-[format %.3f $region_left] -exclude bottom:[format %.3f $region_right]-[format %.3f $width] \
  -exclude left:[format "%.3f-%.3f" $corridor [expr {$height - $corridor}]]

# Move each pin to its place in a released abstract, where a release keeps one
if {[info exists pin_places]} {
  set source [open $pin_places]
  set placed 0
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $source
  set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
  if {$placed != $signals} {
    error "floorplan: $pin_places places $placed pins of $signals"
  }
  puts "flow: $placed pins placed as in $pin_places"
}
