# Timing session on a final layout

# Read the views of the level at one corner. The caller sets level, corner
# and build.
set platform $::env(PLATFORM_DIR)
set view [dict get {SS slow TT typical FF fast} $corner]
set netlist $build/$level/final.v
set parasitics $build/$level/final_$view.spef
source flow/$level/settings.tcl

# Stop on anything missing, since a path that is not read is not timed
set block_views {}
foreach block $hardened_blocks {
  lappend block_views $build/$block/$block.lef $build/$block/${block}_$view.lib
}
foreach file [concat $netlist $parasitics $block_views] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Read the kit at this corner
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

# Read the SRAMs, whose one view serves every corner, then each hardened
# block as a black box by its own view of this corner
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach {lef lib} $block_views {
  read_lef $lef
  read_liberty $lib
}

# Read the final netlist and its parasitics
read_verilog $netlist
link_design $level
read_spef $parasitics
