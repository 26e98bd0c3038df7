# Stream out a level

source flow/setup.tcl
read_db $build/final.odb

# The kit's cells come from its GDS, the SRAMs have no layout, and a hardened
# block is left empty here and merged in afterwards
set cells [lmap vt {L R SL} { expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"} }]
set empty [join [concat {fakeram.*} $hardened_blocks] |]
stream_gds $platform/KLayout/asap7.lyt $cells "^($empty)\$" $build/streamed.gds
puts "flow: wrote $build/streamed.gds"
