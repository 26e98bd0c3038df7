# Power grid stage

source flow/setup.tcl
open_stage scan_swap

# Where the hardened blocks leave the ends of their band empty, M6 straps
# there would join nothing, and at the die's edge they would add pins to the
# level's abstract. The grid is built around M6 blockages over those ends,
# which are taken off again once it stands.
set db_block [ord::get_db_block]
set blocks {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend blocks [$inst getBBox]
  }
}
set end_blockages {}
if {[llength $blocks]} {
  set die [$db_block getDieArea]
  set band_low [tcl::mathfunc::min {*}[lmap box $blocks { $box yMin }]]
  set band_high [tcl::mathfunc::max {*}[lmap box $blocks { $box yMax }]]
  set ends [list \
    [list [$die xMin] [tcl::mathfunc::min {*}[lmap box $blocks { $box xMin }]]] \
    [list [tcl::mathfunc::max {*}[lmap box $blocks { $box xMax }]] [$die xMax]]]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  foreach end $ends {
    lassign $end low high
    if {$high > $low} {
      lappend end_blockages [odb::dbObstruction_create $db_block $m6 $low $band_low $high $band_high]
    }
  }
}

# Build the grid
source flow/$level/power_grid.tcl
pdngen
foreach blockage $end_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "flow: the grid built around [llength $end_blockages] M6 blockages over the empty ends of the hardened blocks' band"

# Take off the M4 to M5 vias within 0.2 um of an SRAM's side edges. There a
# via's M4 pad comes within 40 nm of the wire on the SRAM's signal pin beside
# it, closer than the deck's M4 end-to-end spacing, which the router does not
# know. Each supply pin keeps the vias further in.
set block [ord::get_db_block]
set reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [$inst getBBox]
  }
}
set edge_vias {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      foreach box $macros {
        if {[$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
        if {[$sbox xMin] < [$box xMin] + $reach || [$sbox xMax] > [$box xMax] - $reach} {
          if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax]} {
            lappend edge_vias $sbox
            break
          }
        }
      }
    }
  }
}
foreach sbox $edge_vias {
  odb::dbSBox_destroy $sbox
}
puts "flow: [llength $edge_vias] M4 to M5 vias taken off the side edges of [llength $macros] SRAMs"

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
