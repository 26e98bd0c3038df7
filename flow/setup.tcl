# Layout session setup

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)/$level
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(FLOW_THREADS)

# Read the kit at one corner, the slow one unless a timing view asks for
# another. Stages after the clock tree take the slow and fast corners together.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set view [dict get {SS slow TT typical FF fast} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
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

# Leave scan_en free, so that placement and repair also time the shift paths
set scan_free 1

# Read a saved stage with its constraints
proc open_stage {stage} {
  global build level
  read_db $build/$stage.odb
  read_sdc constraints/${level}_func.sdc
  if {$::scan_free} {
    # scan_en is held low in functional mode and has a 10 ns shift cycle, so
    # its own setup at the core clock is no path. Without this the repair
    # chases it to every scan flop of the die. Its hold stays timed.
    set_false_path -setup -from [get_ports scan_en]
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

# Save a stage
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "flow: wrote $build/$stage.odb"
}
