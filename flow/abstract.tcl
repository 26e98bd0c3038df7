# Abstract of a hardened block for the level above

source flow/setup.tcl
read_db $build/final.odb
file mkdir $build/abstract

# Block every layer that the block uses. The blockage covers the pins too,
# so cut a notch around each pin, one track wider on each side and one track
# deeper than the pin, where the level above can reach it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/blocked.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set notches {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set pitch [expr {[[$box getTechLayer] getPitch] / double($dbu)}]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
        if {$y0 <= 0.0} {
          dict lappend notches $layer [list bottom [expr {$x0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
        } elseif {$y1 >= $height} {
          dict lappend notches $layer [list top [expr {$x0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y0 - $pitch}]]
        } elseif {$x0 <= 0.0} {
          dict lappend notches $layer [list left [expr {$y0 - $pitch}] [expr {$y1 + $pitch}] [expr {$x1 + $pitch}]]
        } elseif {$x1 >= $width} {
          dict lappend notches $layer [list right [expr {$y0 - $pitch}] [expr {$y1 + $pitch}] [expr {$x0 - $pitch}]]
        } else {
          error "abstract: pin [$bterm getName] is on no edge"
        }
      }
    }
  }

  # Parts of the span from low to high that no notch covers
  proc open_spans {low high spans} {
    set open {}
    set at $low
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      if {$from > $at} {
        lappend open [list $at $from]
      }
      set at [expr {max($at, $to)}]
    }
    if {$at < $high} {
      lappend open [list $at $high]
    }
    return $open
  }

  # Rewrite the blockage of each layer with pins: the inner part, then a band
  # along each edge with the notches left open
  set source [open $build/abstract/blocked.lef]
  set lef [open $build/$level.lef w]
  set obstruction 0
  set layer ""
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*OBS\M} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      # The blockage near a pin is the block's own thin wiring, so it keeps
      # the spacing of a wire of least width, not of a wide plate
      if {[dict exists $notches $layer]} {
        set least [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
        puts $lef [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer $least]
        continue
      }
    } elseif {$obstruction && [dict exists $notches $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set inner [dict create bottom $y0 top $y1 left $x0 right $x1]
      set spans {bottom {} top {} left {} right {}}
      foreach notch [dict get $notches $layer] {
        lassign $notch edge from to depth
        dict lappend spans $edge [list $from $to]
        set side [expr {$edge in {bottom left} ? "max" : "min"}]
        dict set inner $edge [tcl::mathfunc::$side [dict get $inner $edge] $depth]
      }
      set bottom [dict get $inner bottom]
      set top [dict get $inner top]
      set left [dict get $inner left]
      set right [dict get $inner right]
      set rects [list [list $left $bottom $right $top]]
      foreach span [open_spans $x0 $x1 [dict get $spans bottom]] {
        lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $bottom]
      }
      foreach span [open_spans $x0 $x1 [dict get $spans top]] {
        lappend rects [list [lindex $span 0] $top [lindex $span 1] $y1]
      }
      foreach span [open_spans $bottom $top [dict get $spans left]] {
        lappend rects [list $x0 [lindex $span 0] $left [lindex $span 1]]
      }
      foreach span [open_spans $bottom $top [dict get $spans right]] {
        lappend rects [list $right [lindex $span 0] $x1 [lindex $span 1]]
      }
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx1 > $rx0 && $ry1 > $ry0} {
          puts $lef [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
        }
      }
      continue
    }
    puts $lef $line
  }
  close $source
  close $lef
  puts "flow: wrote $build/$level.lef, pins cut out of the blockage on [dict keys $notches]"
}

# Time the block without input drivers and derates, which the level above
# applies itself. A driver left in would be counted into every arc.
set source [open $func_sdc]
set view_sdc [open $build/abstract/view_$view.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

# Write this corner's view from the routed block, with its built tree and
# scan held off. Each corner has a session of its own, since a view written
# with several corners loaded takes the slow clock-to-output at every corner.
set ::clock_tree_built 1
read_sdc $build/abstract/view_$view.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$view.spef
write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib
report_clock_latency -digits 1
puts [format "flow: clk reaches the registers at %.1f ps on average at %s" [mean_clock_arrival clk] $corner]
puts "flow: wrote $build/${level}_$view.lib"
