# Counter-clear ECO on the routed top

set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
lassign [split $routing_layers -] bottom top
set rules $platform/rcx_patterns.rules
set start_seconds [clock seconds]

# Read the routed top of release 1.0
read_db $::env(FLOW_START)
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Note each start cell's place and each net's pins, to find what the patch touches
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
puts "eco: start database holds [dict size $start_cells] cells and [dict size $start_nets] nets"

# Time the start layout on its own wires
extract_for_timing $rules
puts [format "eco: start setup wns %.1f ps, hold wns %.1f ps" [worst_slack -max] [worst_slack -min]]
report_scenes

# Take the fillers out and start an incremental global route
remove_fillers
global_route -start_incremental

# Nets of the patch: a leaf is an output pin of a start register or an input
# port, and the rest are new
proc leaf_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      # Take the input buffer's output, so that the port keeps one load
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[[$buffer getMaster] getName] ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# Copy the cones of the patched netlist into the database
set patch_file $::env(FLOW_BUILD)/cones.txt
set new_cells {}
set roots {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  switch [lindex $line 0] {
    cell {
      lassign $line - name master_name connections
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name could not be made"
      }
      foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [leaf_net $reference]
      }
      lappend new_cells $inst
    }
    root {
      lappend roots [lrange $line 1 end]
    }
    default {
      error "eco: unread line in $patch_file: $line"
    }
  }
}
close $file
puts "eco: [llength $new_cells] cells copied from the patched netlist"

# Move each changed register's data pin onto its new cone
set old_nets {}
foreach root $roots {
  lassign $root name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [leaf_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}
puts "eco: [llength $roots] register data pins moved to the new cones"

# Sweep the gates that now drive nothing, back from the old data nets. A
# register, a macro or a hardened block ends the sweep.
set removed {}
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[info exists swept($net)]} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set swept($net) 1
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} continue
  # Every output of the gate must be unloaded
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
puts "eco: [llength $removed] dead cells swept"
set report [open $build/reports/eco_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

# Start each new cell at the mean place of the start cells that it joins,
# then let the cells that join only new cells settle between their neighbours
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
  set place($inst) $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $is_new $other]} {
        lassign $place($other) x y
      } else {
        set x [expr {([[$other getBBox] xMin] + [[$other getBBox] xMax]) / 2}]
        set y [expr {([[$other getBBox] yMin] + [[$other getBBox] yMax]) / 2}]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set place($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  lassign $place($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hold every start cell where it stands while the new cells are legalized
proc hold_start_cells {hold} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set status [lindex [dict get $start_cells $name] 1]
    if {$status in {FIRM LOCKED COVER}} continue
    $inst setPlacementStatus [expr {$hold ? "LOCKED" : $status}]
  }
}
proc place_new_cells {} {
  hold_start_cells 1
  detailed_placement
  hold_start_cells 0
}
place_new_cells
global_connect

# Repair the new logic alone: the start cells, and the start nets whose pins
# are unchanged, are left as they stand
proc touch_start {touch} {
  global block start_cells start_nets
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch [expr {!$touch}]
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
      $net setDoNotTouch [expr {!$touch}]
    }
  }
}
touch_start 0
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
place_new_cells
global_connect

# Reroute every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair what the extracted wires show, still on the new logic alone
extract_for_timing $rules
puts [format "eco: routed setup wns %.1f ps, hold wns %.1f ps" [worst_slack -max] [worst_slack -min]]
repair_routed $eco_setup_margin $eco_hold_margin $rules $bottom $top
touch_start 1

# Fill the rows again
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_routes $bottom $top $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt

# Count what changed against the start
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
extract_for_timing $rules
puts [format "eco: %d cells added, %d swept, %d start cells moved, %d nets routed again" \
  $added [llength $removed] $moved [llength $rerouted]]
puts [format "eco: after the ECO setup wns %.1f ps, hold wns %.1f ps" [worst_slack -max] [worst_slack -min]]
report_scenes
puts "eco: stage took [expr {[clock seconds] - $start_seconds}] s"
save_stage eco
