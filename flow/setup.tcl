# Layout session setup

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)/$level
set platform $::env(PLATFORM_DIR)
set func_sdc $::env(FLOW_FUNC_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)

set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_HOOKS)

# Read the kit at one corner, the slow one unless a timing view asks for
# another. Stages after the clock tree take the slow and fast corners together.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set view [dict get {SS slow TT typical FF fast} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners {*}$corners
set corner_libs {}
proc read_corner_liberty {corner file} {
  dict lappend ::corner_libs $corner $file
  read_liberty -corner $corner $file
}
foreach kit_corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                   OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
      read_corner_liberty $kit_corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
}

# Bar the flops without a scan twin and the smallest drive strengths, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Level settings, and the macros' views: the kit's SRAMs, whose one view
# serves every corner, then hardened blocks
source flow/$level/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source flow/$level/release-$::env(FLOW_SETTINGS).tcl
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
  foreach kit_corner $corners {
    read_corner_liberty $kit_corner $platform/lib/NLDM/$macro.lib
  }
}
foreach block $hardened_blocks {
  read_lef $::env(FLOW_BUILD)/$block/$block.lef
  foreach kit_corner $corners {
    set block_view $::env(FLOW_BUILD)/$block/${block}_[dict get {SS slow TT typical FF fast} $kit_corner].lib
    if {[file exists $block_view]} {
      read_corner_liberty $kit_corner $block_view
    }
  }
}

# Read a saved stage with its constraints
proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_modes
  source $::platform/setRC.tcl
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

# Read the constraints of both modes, so that every repair times the scan
# shift paths and scan_en too. Shift mode gets a scene at each corner of the
# session, and functional mode stays the mode of commands.
proc read_modes {} {
  global level
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  if {![info exists ::shift_scenes]} {
    foreach kit_corner $::corners {
      define_scene shift_$kit_corner -mode shift -liberty [dict get $::corner_libs $kit_corner]
    }
    set ::shift_scenes 1
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Worst setup and hold of each scene
proc report_scenes {} {
  foreach scene [concat $::corners [lmap kit_corner $::corners { string cat shift_ $kit_corner }]] {
    puts [format "flow: %s setup wns %.1f ps, hold wns %.1f ps" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Repair hold with the kit's RVT delay cells (HB*xp67) freed. One of them pads
# a short path as much as three or four of the smallest buffers, but the
# pattern that keeps weak drives out of the logic bars them everywhere else.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Save a stage
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "flow: wrote $build/$stage.odb"
}
