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

# Draw about 1800 pixels across unless told otherwise, and no coarser than
# 1 um a pixel
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1800}]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {min(1.0, [$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $pixels)}]
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
