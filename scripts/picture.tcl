# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply straps from this copy, since they hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw about 1800 pixels across, and no coarser than 0.25 um a pixel, where
# the cells are still drawn
set die [[ord::get_db_block] getDieArea]
set resolution [expr {min(0.25, [$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 1800)}]
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
