# Clock tree stage

# Time at the slow and fast corners together from here on
set ::env(FLOW_CORNERS) "SS FF"
source flow/setup.tcl
open_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAMs off the clock nets. The tree builder would give them a
# macro tree of their own, clocked well before the registers that they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock net"
  }
  set port [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
  if {$port eq ""} {
    error "clock tree: the clock of [$inst getName] comes from no port directly"
  }
  dict set sram_clocks [$inst getName] $port
  $pin disconnect
}
puts "flow: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees of LVT buffers, which keep the insertion delay short without
# adding to the SLVT share.
# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5
build_clock_tree $clock_max_skew $clock_max_slew $clock_buffers $clock_root_buffer $clock_intended_skew
set_propagated_clock [all_clocks]

# Clock port behind a net, through buffers and inverters only; empty behind a
# clock gate or other logic
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        return ""
      }
      set input [[$iterm getInst] findITerm A]
    }
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Hang each SRAM on the tree beside the leaf buffers: a buffer like the leaf
# buffer of the nearest register that the same port clocks through buffers
# alone, driven from that leaf buffer's input. The SRAM's clock pin is about
# 40 times a register's, so it gets a buffer of its own to keep the leaf's slew.
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lappend registers [list [$inst getLocation] $net]
}
set ports {}
dict for {name port} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach register $registers {
    lassign $register location net
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} continue
    if {![dict exists $ports [$net getName]]} {
      dict set ports [$net getName] [clock_port $net]
    }
    if {[dict get $ports [$net getName]] ne $port} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "clock tree: no register net of $port near $name"
  }
  set leaf [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  set parent [[$leaf findITerm A] getNet]
  for {set step 0} {$step < $sram_clock_lead} {incr step} {
    set driver [lindex [lmap iterm [$parent getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }
  $pin connect $parent
  set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $name/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  puts [format "flow: %s clock from %s on %s, beside leaf %s, nearest register %.1f um away" \
    $name [get_full_name $buffer] [$parent getName] [$leaf getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Time against the built tree: the port budgets now count from the registers'
# mean clock arrival at each corner
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Pad the root with buffers up to the target, since the tree alone comes out
# a few tens of ps apart from run to run. A level without a target keeps the
# tree's own arrival.
set mean [mean_clock_arrival clk SS]
for {set pad 0} {$clock_latency_target ne "" && $mean < $clock_latency_target - $clock_pad_step / 2 && $pad < 8} {incr pad} {
  insert_buffer -buffer_cell $clock_pad_buffer -net [get_nets -of_objects [get_ports clk]] \
    -buffer_name clkbuf_pad -net_name clknet_pad
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk SS]
}
detailed_placement
set reports $build/reports
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
if {$clock_latency_target eq ""} {
  puts [format "flow: clk reaches the registers at %.1f ps on average at SS" $mean]
} else {
  puts [format "flow: clk reaches the registers at %.1f ps on average at SS after %d pad buffers, target %.1f +- %.1f ps" \
    $mean $pad $clock_latency_target $clock_latency_tolerance]
  if {abs($mean - $clock_latency_target) > $clock_latency_tolerance} {
    error "clock tree: the mean arrival of clk is off its target"
  }
}

# Clock the registers that capture input ports ahead of the mean. A port
# budget counts from the registers' mean clock arrival, and at hold the timer
# takes that reference early and the capturing register late with no
# reconvergence credit, so at 0 ps of minimum budget every input would be
# padded. Each group of such registers on one leaf gets a buffer of its own,
# driven from the lowest net of its branch that arrives the lead earlier.
# Registers behind a clock gate stay on their leaf.
proc clock_arrival_at {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 6 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set led 0
set left_on_leaf 0
if {$input_clock_lead > 0} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm D] getNet] eq "NULL"} continue
    set ports 0
    set others 0
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      set slash [string last / $start_name]
      if {$slash < 0} {
        incr ports [expr {$start_name ni {clk scan_en}}]
      } elseif {[string range $start_name 0 $slash-1] ne [$inst getName]} {
        incr others
      }
    }
    if {!$ports || $others} continue
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict for {name registers} $groups {
    set leaf [driver_of [$block findNet $name]]
    set tap ""
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] &&
        [set leaf_arrival [clock_arrival_at [get_pins [$leaf getName]/Y]]] ne ""} {
      set buffer_delay [expr {$leaf_arrival - [clock_arrival_at [get_pins [$leaf getName]/A]]}]
      set net [[$leaf findITerm A] getNet]
      set driver [driver_of $net]
      while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        if {$leaf_arrival - [clock_arrival_at [get_pins [$driver getName]/Y]] - $buffer_delay >= $input_clock_lead} {
          set tap $net
          break
        }
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
      }
    }
    if {$tap eq ""} {
      incr left_on_leaf [llength $registers]
      continue
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $tap
      lappend pins [get_pins [$inst getName]/CLK]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $registers]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name clkbuf_input -net_name clknet_input
    incr led $count
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "flow: %d input registers clocked %.0f ps ahead of their leaf at SS, %d left on it" \
  $led $input_clock_lead $left_on_leaf]

# Order each scan chain by clock leaf. The chains were stitched by location
# before the tree, so a hop often joins two leaves far apart in the tree, and
# its hold check then carries their skew and the derates of both branches.
# Flops on one leaf net follow each other, the leaves in the order in which
# the chain first reached them, and the chain's first and last flops stay.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [chain_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}
set moved 0
foreach {chain clock} $scan_chains {
  set order {}
  set next [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$next ne ""} {
    lappend order $next
    set next [chain_next [[$next findITerm QN] getNet]]
  }
  set groups {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set new_order [concat [lindex $order 0] {*}[dict values $groups] [lindex $order end]]
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set inst [lindex $new_order $index]
    set previous [[[lindex $new_order $index-1] findITerm QN] getNet]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne $previous} {
      $scan_pin disconnect
      $scan_pin connect $previous
      incr moved
    }
  }
  puts "flow: chain $chain of [llength $order] flops on [dict size $groups] clock leaves"
}

# Remove the buffers that fed only the scan pins that moved
for {set pass 0} {$pass < 4} {incr pass} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  if {!$removed} break
  puts "flow: removed $removed buffers left without loads"
}
puts "flow: $moved scan pins joined to a new neighbour"
detailed_placement

# Keep repair off crosstalk, which no limit asks for
keep_repairs_off_crosstalk

# Repair setup and hold at the slow and fast corners, then legalize
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_scenes
save_stage clock_tree
