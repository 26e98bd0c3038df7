# Layout session setup

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)/$level
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(FLOW_THREADS)

# Read the kit at one corner, the slow one unless a timing view asks for another
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set view [dict get {SS slow TT typical FF fast} $corner]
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

# Bar the flops without a scan twin and the smallest drive strengths, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Level settings, and the macros' views: the kit's SRAMs, then hardened blocks
source flow/$level/settings.tcl
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $hardened_blocks {
  read_lef $::env(FLOW_BUILD)/$block/$block.lef
  if {[file exists $::env(FLOW_BUILD)/$block/${block}_$view.lib]} {
    read_liberty $::env(FLOW_BUILD)/$block/${block}_$view.lib
  }
}

# Leave scan_en free, so that placement and repair also time the shift paths
set scan_free 1

# Read a saved stage with its constraints
proc open_stage {stage} {
  global build level
  read_db $build/$stage.odb
  read_sdc constraints/${level}_func.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

# Save a stage
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "flow: wrote $build/$stage.odb"
}
