# Floorplan and scan check

set level    $::env(CHECK_LEVEL)
set stage    $::env(CHECK_STAGE)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "check: $name: pass ($detail)"
  } else {
    puts "check: $name: FAIL ($detail)"
    incr failures
  }
}

# Read the kit's views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach macro $hardened_blocks {
  read_lef $::env(CHECK_BUILD)/$macro/$macro.lef
}
set def $::env(CHECK_DEF)
if {![file exists $def]} {
  puts "check: missing $def"
  exit 1
}
puts "check: reading $def"
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set slice_like [expr {[llength $hardened_blocks] ? [lindex $hardened_blocks 0] : "-"}]
# Logic cells: no macros, taps, fillers or decaps
set cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ? [continue] : $inst}
}]

# Starting utilization: cells and macros over the core, before placement
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  if {[info exists core_utilization]} {
    check "starting utilization" [expr {abs($utilization - $core_utilization) <= 0.01}] \
      [format "%.3f of %.1f um2, target %.2f" $utilization $core_area $core_utilization]
  } else {
    puts [format "check: starting utilization %.3f of %.1f um2, which has no target at this level" $utilization $core_area]
  }
  exit [expr {$failures > 0}]
}

# Macros: upright, in facing pairs, with their pins toward the logic between
# them. The macros of each pattern pair off from west to east.
set paired 0
foreach pattern $macro_pairs {
  set group [lmap inst $macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
  set group [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $group]
  if {![llength $group] || [llength $group] % 2} {
    check "macro pairs $pattern" 0 "[llength $group] macros match"
    continue
  }
  foreach {west east} $group {
    incr paired 2
    foreach inst [list $west $east] {
      set box [$inst getBBox]
      check "[$inst getName] upright" [expr {[$box getDY] > [$box getDX]}] [$inst getOrient]
      set pin_x {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lappend pin_x [[$iterm getBBox] xMin]
      }
      set pins_at [expr {[tcl::mathfunc::min {*}$pin_x]}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set facing [expr {$inst eq $west ? $pins_at > $centre : $pins_at < $centre}]
      check "[$inst getName] pins face its pair" $facing \
        [format "pins at x %.3f, macro %.3f to %.3f" [um $pins_at] [um [$box xMin]] [um [$box xMax]]]
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check "logic between [$west getName] and [$east getName]" [expr {$channel >= 15.0}] [format "%.1f um" $channel]
  }
}
set loose [lmap inst $macros { expr {[string match $slice_like [[$inst getMaster] getName]] ? [continue] : $inst} }]
set loose [expr {[llength $loose] - $paired}]
check "macros in pairs" [expr {$loose == $single_macros}] "$paired paired, $loose alone, $single_macros expected alone"

# Keep-outs: no cell in a macro's halo
set intrusions 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intrusions
    }
  }
}
check "macro halos" [expr {$intrusions == 0}] "$intrusions cells inside a ${macro_halo} um halo"

# Pins, by level
proc pins_outside {patterns edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set wrong {}
  set count 0
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    incr count
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        switch $edge {
          north { set ok [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
          south { set ok [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
          west  { set ok [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
        }
        set along [um $along]
        if {!$ok || [[$box getTechLayer] getName] ne $layer || $along < $from || $along > $to} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  return [list $count $wrong]
}
if {$level eq "search_slice"} {
  set half [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set width [um [$die xMax]]
  foreach edge {north south} patterns [list $pins_north $pins_south] {
    lassign [pins_outside $patterns $edge $pin_layer $half $width] count wrong
    check "$edge pins" [expr {$count && ![llength $wrong]}] \
      "$count pins, [llength $wrong] off the east half of the edge or off $pin_layer [lrange $wrong 0 3]"
  }
  set all_pins [llength [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
  set placed_pins [llength [get_ports [concat $pins_north $pins_south]]]
  check "every pin on an edge" [expr {$all_pins == $placed_pins}] "$placed_pins of $all_pins signal pins named"
}

# Routing and supply layers: signals to M6, and the grid ending on M6 straps at the top's pitch
set top_routing [dict get {search_slice M6 mazurka M7} $level]
set top_supply_layer [dict get {search_slice 6 mazurka 9} $level]
check "signal routing layers" [expr {[string match *-$top_routing $routing_layers] && [string match *-$top_routing $clock_layers]}] \
  "signals $routing_layers, clocks $clock_layers, limit $top_routing"
set top_supply 0
set strap_layer [dict get {search_slice M6 mazurka M8} $level]
set strap_rows {}
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level_number [[$box getTechLayer] getRoutingLevel]
      set top_supply [expr {max($top_supply, $level_number)}]
      if {[[$box getTechLayer] getName] eq $strap_layer && [$net getName] eq "VDD"} {
        lappend strap_rows [$box yMin]
      }
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        dict lappend strap_spans [$net getName] [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set strap_rows [lsort -integer -unique $strap_rows]
set pitches [lsort -unique [lmap a [lrange $strap_rows 0 end-1] b [lrange $strap_rows 1 end] { format %.3f [um [expr {$b - $a}]] }]]
check "supply layers" [expr {$top_supply == $top_supply_layer}] "highest supply layer M$top_supply, target M$top_supply_layer"
check "$strap_layer strap pitch" [expr {$pitches eq [list [format %.3f $strap_pitch]]}] "VDD straps $pitches um apart, target $strap_pitch"

# Top level: outline, slices, channels, corridors, the top's macros and pins
if {$level eq "mazurka"} {
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  check "outline" [expr {abs($width / $height - $die_aspect) <= 0.01 * $die_aspect}] \
    [format "%.3f x %.3f um, %.3f to 1" $width $height [expr {$width / $height}]]

  set slices [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap inst $macros { expr {[string match $slice_pattern [$inst getName]] ? $inst : [continue]} }]]
  set names [lmap inst $slices { $inst getName }]
  set orients [lmap inst $slices { $inst getOrient }]
  check "slices west to east" [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] $names
  check "east slices mirrored" [expr {$orients eq {R0 R0 MY MY}}] $orients
  foreach {west east} [list [lindex $slices 0] [lindex $slices 1] [lindex $slices 2] [lindex $slices 3]] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check "channel [$west getName] to [$east getName]" [expr {$gap > 0 && $gap <= 12.0}] [format "%.3f um" $gap]
  }
  # Every slice pin, mirrored or not, must sit on an M5 track of the top
  set off_track 0
  foreach slice $slices {
    foreach iterm [$slice getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($centre - 12) % 48 != 0} {
        incr off_track
      }
    }
  }
  check "slice pins on M5 tracks" [expr {$off_track == 0}] "$off_track pins off the 0.048 um grid at 0.012"

  # Each M8 strap must stand over or beside the slice's M6 strap of its net,
  # so that a via stack from M8 to a slice steps along M7 by 1.5 um at most.
  # The M8 straps are wider than the slice's, so only one net can lie exactly
  # over its M6 strap.
  set slice_master [[lindex $slices 0] getMaster]
  set slice_y [[[lindex $slices 0] getBBox] yMin]
  set pitch [expr {round($strap_pitch * $::dbu)}]
  set step_limit 1.5
  foreach net_name {VDD VSS} {
    set slice_span {}
    foreach mpin [[$slice_master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set pin_low [expr {[$box yMin] % $pitch}]
          set slice_span [list $pin_low [expr {$pin_low + [$box yMax] - [$box yMin]}]]
        }
      }
    }
    set steps {}
    lassign $slice_span pin_low pin_high
    foreach span [dict get $strap_spans $net_name] {
      lassign $span low high
      set low [expr {$low - $slice_y}]
      set high [expr {$high - $slice_y}]
      # Nearest copy of the slice strap, one pitch up or down at most
      set base [expr {$low - ($low % $pitch)}]
      set gap {}
      foreach shift [list [expr {$base - $pitch}] $base [expr {$base + $pitch}]] {
        lappend gap [expr {max(0, $pin_low + $shift - $high, $low - $pin_high - $shift)}]
      }
      lappend steps [tcl::mathfunc::min {*}$gap]
    }
    set step [um [tcl::mathfunc::max {*}$steps]]
    check "M8 straps beside the slices' M6 straps, $net_name" [expr {$step <= $step_limit}] \
      [format "M7 step %.3f um, at most %.1f" $step $step_limit]
  }

  set region_left [[[lindex $slices 1] getBBox] xMax]
  set region_right [[[lindex $slices 2] getBBox] xMin]
  set south [um [[[lindex $slices 0] getBBox] yMin]]
  set north [expr {$height - [um [[[lindex $slices 0] getBBox] yMax]]}]

  # Corridor track use: nets whose pins lie on both sides of the top region's west
  # edge must run in a corridor, on its M4 and M6 tracks
  set crossing {north 0 south 0}
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::min {*}$xs] < $region_left && [tcl::mathfunc::max {*}$xs] > $region_left} {
      set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      dict incr crossing [expr {$mean > $middle ? "north" : "south"}]
    }
  }
  set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
  foreach side {north south} corridor [list $north $south] {
    set use [expr {[dict get $crossing $side] / ($corridor * $tracks_per_um)}]
    check "$side corridor" [expr {$corridor >= $corridor_min && $use <= $track_share}] \
      [format "%.3f um high, %d nets cross the top region's west edge, %.0f%% of the M4 and M6 tracks" \
        $corridor [dict get $crossing $side] [expr {100 * $use}]]
  }

  set tag [lindex [lmap inst $macros { expr {[string match $tag_pattern [$inst getName]] ? $inst : [continue]} }] 0]
  set table [lindex [lmap inst $macros { expr {[string match $id_table_pattern [$inst getName]] ? $inst : [continue]} }] 0]
  foreach inst [list $tag $table] where {north south} {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $region_left && [$box xMax] <= $region_right}]
    set half [expr {[$box yMin] + [$box yMax] > 2 * $middle ? "north" : "south"}]
    check "[$inst getName] in the top region, $where side" [expr {$inside && $half eq $where}] \
      [format "at %.3f %.3f" [um [$box xMin]] [um [$box yMin]]]
  }

  set over [list [um $region_left] [um $region_right]]
  foreach edge {north south} patterns [list $pins_north $pins_south] {
    lassign [pins_outside $patterns $edge M5 {*}$over] count wrong
    check "$edge pins over the top region" [expr {$count && ![llength $wrong]}] "$count pins, [llength $wrong] astray [lrange $wrong 0 3]"
  }
  foreach band {north south} patterns [list $pins_west_north $pins_west_south] {
    set range [expr {$band eq "north" ? [list [expr {$height - $north}] $height] : [list 0 $south]}]
    lassign [pins_outside $patterns west M4 {*}$range] count wrong
    check "west pins in the $band corridor" [expr {$count && ![llength $wrong]}] "$count pins, [llength $wrong] astray [lrange $wrong 0 3]"
  }
}

# Scan chains: trace each from scan_in to scan_out through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}
set scan_flops [lmap inst $cells { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain_flops {}
set exempt_flops {}
foreach inst $cells {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {$exempt} {
    lappend exempt_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
check "every flop scanned" [expr {![llength $plain_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain, [llength $exempt_flops] kept off the chains by scan_exempt"
set stitched 0
set chain_ends 0
foreach {chain clock} $scan_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_name "scan_out\[$chain\]"
  set net [$scan_in getNet]
  set length 0
  set last ""
  set result "broken"
  while {$length <= [llength $scan_flops]} {
    set loads [loads_through_buffers $net]
    set shift [lmap load $loads { expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]} }]
    set outputs [lmap load $loads { expr {[string match *BTerm* $load] && [$load getName] eq $scan_out_name ? $load : [continue]} }]
    if {[llength $outputs] && ![llength $shift]} {
      set result "ends"
      break
    }
    if {[llength $shift] != 1} {
      set result "[llength $shift] shift inputs after $length flops"
      break
    }
    set last [[lindex $shift 0] getInst]
    set net [[$last findITerm QN] getNet]
    incr length
  }
  set end_ok [expr {$last ne "" && ![string match $sync_first_stage [$last getName]]}]
  check "scan chain $chain" [expr {$result eq "ends" && $end_ok}] \
    "$result, $length flops, last [expr {$last ne {} ? [$last getName] : {none}}]"
  incr stitched $length
  if {$result eq "ends"} {
    incr chain_ends
  }
}
check "flops on chains" [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops]"
set chain_count [expr {[llength $scan_chains] / 2}]
set chain_target [dict get {search_slice {clk 4} mazurka {clk 3 csr_clk 1}} $level]
set chain_clocks {}
foreach {chain clock} $scan_chains {
  dict incr chain_clocks $clock
}
check "scan chain count" [expr {$chain_clocks eq $chain_target && $chain_ends == $chain_count}] \
  "$chain_ends of $chain_count chains end at their scan_out, by clock $chain_clocks, target $chain_target"

# Scan enable: a buffer tree, not one net to every flop
set enable_fanout 0
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set enables [lmap iterm $loads { expr {[[$iterm getMTerm] getName] eq "SE" ? $iterm : [continue]} }]
  if {[llength $enables]} {
    set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
  }
}
check "scan_en tree" [expr {$enable_fanout > 0 && $enable_fanout <= 64}] "largest net drives $enable_fanout pins"

# Threshold mix: SLVT at most 28% of the cells
set slvt [llength [lmap inst $cells { expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set share [expr {100.0 * $slvt / [llength $cells]}]
check "SLVT share" [expr {$share <= 28.0}] [format "%.1f%% of %d cells" $share [llength $cells]]

puts "check: $failures failed"
exit [expr {$failures > 0}]
