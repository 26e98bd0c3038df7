# Hold cell census of a final layout

set build    $::env(CENSUS_BUILD)
set level    $::env(CENSUS_LEVEL)
set mode     $::env(CENSUS_MODE)
set corner   $::env(CENSUS_CORNER)
set platform $::env(PLATFORM_DIR)
set view     [dict get {SS slow TT typical FF fast} $corner]

# Read the kit, the macros and, at the top, the slice's view of this corner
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
if {$level eq "mazurka"} {
  read_lef $build/search_slice/search_slice.lef
  read_liberty $build/search_slice/search_slice_$view.lib
}
foreach file [list $build/$level/final.v $build/$level/final_$view.spef] {
  if {![file exists $file]} {
    puts "census: missing $file"
    exit 1
  }
}
read_verilog $build/$level/final.v
link_design $level
read_spef $build/$level/final_$view.spef
set ::clock_tree_built 1
set grade [expr {[info exists ::env(SDC_GRADE)] ? $::env(SDC_GRADE) : ""}]
read_sdc constraints/${level}[expr {$grade ne "" && $mode eq "func" ? "_$grade" : ""}]_$mode.sdc
set_propagated_clock [all_clocks]

# Interfaces by port name
set interfaces {
  dreq_* dot-product dret_* dot-product m_axi_* memory qcmd_* host qres_* host rst_n reset
  csr_* register scan_* scan ids_* slice-pins ret_* slice-pins res_* slice-pins line_* slice-pins
  cmd_* slice-pins bist_* slice-pins stat_* slice-pins
}
proc interface {name} {
  foreach {pattern interface} $::interfaces {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return other
}

# Class of a path by its start and end
proc start_class {pin} {
  if {[$pin is_top_level_port]} {
    return "input ([interface [get_full_name $pin]])"
  }
  set cell [get_property [$pin instance] ref_name]
  if {$cell eq "search_slice"} {
    return "slice output"
  }
  if {[string match fakeram* $cell]} {
    return "SRAM output"
  }
  return register
}
proc end_class {pin} {
  if {[$pin is_top_level_port]} {
    return "output ([interface [get_full_name $pin]])"
  }
  set cell [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {$cell eq "search_slice"} {
    return "slice input"
  }
  if {[string match fakeram* $cell]} {
    return "SRAM input"
  }
  if {[string match ICG* $cell]} {
    return "clock gate $name"
  }
  return "register $name"
}

# Clock arrival at a register's clock pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Walk the worst hold path of every end with little slack, and count the
# hold cells on it and the delay that they add
set hold_cells [get_cells -quiet hold*]
puts "census: $level $mode $corner, [llength $hold_cells] hold cells"
set counted {}
set classes {}
set total_ends 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 150] {
  incr total_ends
  set class "[start_class [get_property $path_end startpoint]] to [end_class [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  set padding 0.0
  set path_cells 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [get_full_name [$pin instance]]
    if {[string match hold* $instance] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set padding [expr {$padding + $arrival - $previous}]
      if {![dict exists $counted $instance]} {
        dict set counted $instance 1
        incr path_cells
      }
    }
    set previous $arrival
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create ends 0 padded 0 cells 0 now 1e9 before 1e9 clocks {}]
  }
  dict with classes $class {
    incr ends
    incr cells $path_cells
    if {$padding > 0} {
      incr padded
      lappend clocks [get_property $path_end endpoint_clock_pin]
    }
    set now [expr {min($now, $slack)}]
    set before [expr {min($before, $slack - $padding)}]
  }
}
puts "census: $total_ends hold ends under 150 ps of slack, [dict size $counted] of the hold cells on their worst paths"

# Arrival spread of the padded ends' clock pins against the mean of all registers
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set time [clock_arrival $pin]
  if {$time ne ""} {
    dict set arrivals [get_full_name $pin] $time
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "census: mean clock arrival %.1f ps at %d register clock pins" $mean [dict size $arrivals]]
puts [format "census: %-44s %6s %6s %6s %8s %8s %14s" class cells ends padded "hold now" "unpadded" "clock spread"]
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    set offsets {}
    foreach pin $clocks {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        lappend offsets [expr {[dict get $arrivals $name] - $mean}]
      }
    }
    set spread [expr {[llength $offsets] ? [format "%+.0f..%+.0f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]] : "-"}]
    puts [format "census: %-44s %6d %6d %6d %8.1f %8.1f %14s" $class $cells $ends $padded $now $before $spread]
  }
}
