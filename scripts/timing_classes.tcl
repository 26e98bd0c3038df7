# Timing of a final layout by class of path

# Read the level (search_slice, mazurka, or flat for both netlists), the
# corner, the functional constraints and the check (max or min). Ends with
# less slack than TC_NEAR ps are counted as near.
set level    $::env(TC_LEVEL)
set build    $::env(TC_BUILD)
set corner   $::env(TC_CORNER)
set sdc      $::env(TC_SDC)
set delay    $::env(TC_DELAY)
set near     [expr {[info exists ::env(TC_NEAR)] ? $::env(TC_NEAR) : 25}]
set paths    [expr {[info exists ::env(TC_PATHS)] ? $::env(TC_PATHS) : 5}]
set platform $::env(PLATFORM_DIR)
set view     [dict get {SS slow TT typical FF fast} $corner]
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}

if {$delay ni {max min} || $level ni {search_slice mazurka flat}} {
  puts "classes: TC_DELAY must be max or min and TC_LEVEL search_slice, mazurka or flat"
  exit 1
}

# Stop on anything missing, since a path that is not read is not timed
set files [list $sdc]
if {$level in {search_slice flat}} {
  lappend files $build/search_slice/final.v $build/search_slice/final_$view.spef
}
if {$level in {mazurka flat}} {
  lappend files $build/mazurka/final.v $build/mazurka/final_$view.spef
}
if {$level eq "mazurka"} {
  lappend files $build/search_slice/search_slice.lef $build/search_slice/search_slice_$view.lib
}
foreach file $files {
  if {![file exists $file]} {
    puts "classes: missing $file"
    exit 1
  }
}

# Read the kit at this corner, the SRAMs, and at the top the slice's views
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
switch $level {
  search_slice {
    read_verilog $build/search_slice/final.v
    link_design search_slice
    read_spef $build/search_slice/final_$view.spef
  }
  mazurka {
    read_lef $build/search_slice/search_slice.lef
    read_liberty $build/search_slice/search_slice_$view.lib
    read_verilog $build/mazurka/final.v
    link_design mazurka
    read_spef $build/mazurka/final_$view.spef
  }
  flat {
    read_verilog $build/search_slice/final.v
    read_verilog $build/mazurka/final.v
    link_design -hier mazurka
    read_spef $build/mazurka/final_$view.spef
    foreach slice $slices {
      read_spef -path $slice $build/search_slice/final_$view.spef
    }
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Interfaces by port name: the chip's, then the slice's own pins
set interfaces {
  dreq_* dot-product dret_* dot-product m_axi_* memory qcmd_* host qres_* host rst_n reset
  csr_* register scan_* scan
}
proc interface {name} {
  foreach {pattern interface} $::interfaces {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return other
}

# Placement that a pin lies in when timed flat: a slice or the top
proc side {pin} {
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# Unit of a pin: the first part of its instance's name, inside a slice
# placement when timed flat
proc unit {pin} {
  set name [get_full_name [$pin instance]]
  regsub {^u_slice[0-3]/} $name {} name
  regsub {^\\} $name {} name
  if {[string first . $name] < 0} {
    return "level's own registers"
  }
  return [lindex [split $name ./] 0]
}

# Class of a path by its start and end, in the order of the breakdown: chip
# ports, the slice boundary, clock-gate enables, SRAM read and write, then the
# units of the merge loop, the cache and the corridors
proc path_class {start end} {
  global level
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  if {$level eq "search_slice"} {
    if {$start_port} {
      return "slice boundary: slice input"
    }
    if {$end_port} {
      return "slice boundary: slice output"
    }
  } else {
    if {$start_port} {
      return "chip port: [interface [get_full_name $start]] input"
    }
    if {$end_port} {
      return "chip port: [interface [get_full_name $end]] output"
    }
  }
  set start_cell [get_property [$start instance] ref_name]
  set end_cell [get_property [$end instance] ref_name]
  if {$level eq "mazurka"} {
    if {$start_cell eq "search_slice"} {
      return "slice boundary: slice output to top"
    }
    if {$end_cell eq "search_slice"} {
      return "slice boundary: top to slice input"
    }
  }
  if {$level eq "flat"} {
    set from [side $start]
    set to [side $end]
    if {$from ne $to} {
      return "slice boundary: [expr {$from eq "top" ? "top to slice" : "slice to top"}]"
    }
  }
  if {[string match ICG* $end_cell]} {
    return "clock-gate enable: [unit $end]"
  }
  if {[string match fakeram* $start_cell]} {
    return "SRAM read: [unit $start]"
  }
  if {[string match fakeram* $end_cell]} {
    return "SRAM write: [unit $end]"
  }
  set units [list [unit $start] [unit $end]]
  if {"u_queue_merger" in $units} {
    return "merge loop"
  }
  foreach unit $units {
    if {[string match u_cache* $unit]} {
      return "cache pipeline"
    }
  }
  foreach unit $units {
    if {[string match g_corridor* $unit] || [string match *corridor* $unit]} {
      return "corridor stages"
    }
  }
  return "other: [unit $end]"
}

# Every end with less slack than the near margin, its worst path each
set title [expr {$delay eq "max" ? "setup" : "hold"}]
set path_ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max [expr {$near}]]
set worst_all [worst_slack -$delay]
set classes {}
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set class [path_class $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create failing 0 close 0 wns 1e9 tns 0.0 worst {}]
  }
  dict with classes $class {
    incr close
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $wns} {
      set wns $slack
    }
    lappend worst [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

# Report: the whole, then each class by worst slack
set failing_all 0
set tns_all 0.0
dict for {class values} $classes {
  incr failing_all [dict get $values failing]
  set tns_all [expr {$tns_all + [dict get $values tns]}]
}
puts [format "classes: %s %s %s: wns %.1f ps, tns %.1f ps, %d failing ends, %d ends under %s ps" \
        $level $title $corner $worst_all $tns_all $failing_all [llength $path_ends] $near]
puts [format "classes: %-44s %8s %10s %8s %8s" class wns tns failing near]
set order {}
dict for {class values} $classes {
  lappend order [list [dict get $values wns] $class]
}
foreach item [lsort -real -index 0 $order] {
  set class [lindex $item 1]
  dict with classes $class {
    puts [format "classes: %-44s %8.1f %10.1f %8d %8d" $class $wns $tns $failing $close]
  }
}
foreach item [lsort -real -index 0 $order] {
  set class [lindex $item 1]
  set worst [lsort -real -index 0 [dict get $classes $class worst]]
  foreach path [lrange $worst 0 2] {
    lassign $path slack from to
    puts [format "classes: worst of %s: %.1f ps from %s to %s" $class $slack $from $to]
  }
}

# Full reports of the worst paths, for reading
report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
exit 0
