# Scan stitch stage

source flow/setup.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops with their placed centres, by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend flops [clock_root [$inst findITerm CLK]] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {clock clock_flops} $flops {
  puts "flow: [llength $clock_flops] scan flops on clock '$clock'"
}
set chains_of {}
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains_of $clock]} {
    error "scan stitch: no chain for the flops on clock '$clock'"
  }
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order a strip of flops in an even number of columns, up and down in turn, so
# that its chain starts and ends at the south edge
proc column_order {strip} {
  set column_width [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set left [lindex $strip 0 1]
  set right [lindex $strip end 1]
  set columns [expr {max(2, 2 * int(round(($right - $left) / $column_width / 2.0)))}]
  set step [expr {max(1.0, double($right - $left + 1) / $columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set column_flops [lmap flop $strip {
      set slot [expr {min($columns - 1, int(([lindex $flop 1] - $left) / $step))}]
      expr {$slot == $column ? $flop : [continue]}
    }]
    set column_flops [lsort -integer -index 2 $column_flops]
    if {$column % 2} {
      set column_flops [lreverse $column_flops]
    }
    lappend order {*}$column_flops
  }

  return [keep_sync_off_end $order]
}

# Keep a synchronizer's first stage off the end of a chain
proc keep_sync_off_end {order} {
  set last [llength $order]
  while {$last > 1 && [string match $::sync_first_stage [[lindex $order $last-1 0] getName]]} {
    incr last -1
  }
  if {$last < [llength $order]} {
    set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [lrange $order $last-1 $last-1]]
  }
  return $order
}

# Order a slab of flops as two lanes, east along the lower and back west along
# the upper, each zigzagging across its height, so that the chain starts and
# ends at the west edge
proc lane_order {slab} {
  set bin [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_y [lsort -integer -index 2 $slab]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach lane [list [lrange $by_y 0 $half-1] [lrange $by_y $half end]] direction {east west} {
    set bins {}
    foreach flop $lane {
      dict lappend bins [expr {int([lindex $flop 1] / $bin)}] $flop
    }
    set keys [lsort -integer [dict keys $bins]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set step 0
    foreach key $keys {
      set column_flops [lsort -integer -index 2 [dict get $bins $key]]
      if {$step % 2} {
        set column_flops [lreverse $column_flops]
      }
      lappend order {*}$column_flops
      incr step
    }
  }
  return $order
}

# Stitch scan_in to the first SI, each QN to the next SI, and the last QN to
# scan_out, whose own buffer takes it in place of the tie cell
proc stitch {chain order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [lindex [lmap iterm [$out_driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  $buffer_input disconnect
  $buffer_input connect $previous
}

# Cut each clock's flops into one part a chain with equal counts: strips from
# west to east walked in columns where the scan pins are on the south edge, or
# slabs from south to north walked in lanes where they are on the west edge
dict for {clock clock_flops} $flops {
  set chains [dict get $chains_of $clock]

  # Set aside the westmost flops as the ends of the lane chains, since a slab
  # in the middle of the die has no flop near the west edge
  set ends {}
  if {$scan_order eq "lanes"} {
    set by_x [lsort -integer -index 1 $clock_flops]
    set end_count [expr {min(2 * [llength $chains], [llength $by_x] / 2)}]
    set ends [lsort -integer -index 2 [lrange $by_x 0 $end_count-1]]
    set clock_flops [lrange $by_x $end_count end]
  }

  set sorted [lsort -integer -index [expr {$scan_order eq "columns" ? 1 : 2}] $clock_flops]
  set per_chain [expr {int(ceil([llength $sorted] / double([llength $chains])))}]
  set first 0
  foreach chain $chains {
    set part [lrange $sorted $first [expr {$first + $per_chain - 1}]]
    if {$scan_order eq "columns"} {
      set order [column_order $part]
    } else {
      set ends [lassign $ends start end]
      set order [keep_sync_off_end [concat [list $start] [lane_order $part] [list $end]]]
    }
    incr first $per_chain
    stitch $chain $order
    puts "flow: chain $chain on $clock from scan_in\[$chain\] through [llength $order] flops to scan_out\[$chain\]"
  }
}

# Remove tie cells and nets that nothing reads any more
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

save_stage scan_stitch

# Write the stitched netlist, which CI proves against the RTL
write_verilog -remove_cells {TAPCELL*} $build/global.v
