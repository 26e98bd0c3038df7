# Abstract of a hardened block for the level above

source flow/setup.tcl
open_stage detail_place

# Block every layer that the block uses, keeping its pins
write_abstract_lef -bloat_occupied_layers $build/$level.lef
puts "flow: wrote $build/$level.lef"
