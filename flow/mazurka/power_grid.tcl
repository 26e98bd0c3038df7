# Top level power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Connect the supplies, the slices' pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump map, which must fit this die
set bumps {}
set map [open $bump_map]
while {[gets $map line] >= 0} {
  if {[regexp {for a die of ([0-9.]+) x ([0-9.]+) um} $line -> map_width map_height]} {
    if {abs($map_width - $width) > 0.001 || abs($map_height - $height) > 0.001} {
      error "power grid: the bump map is for a die of $map_width x $map_height um, not $width x $height um: run make bump-map"
    }
  }
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4 || [lindex $line 1] ni {VDD VSS}} {
    error "power grid: unreadable line in $bump_map: $line"
  }
  lassign $line name net x y
  if {$x < 0 || $x > $width || $y < 0 || $y > $height} {
    error "power grid: $name at $x $y lies outside the die of $width x $height um"
  }
  dict lappend bumps $x $net
}
close $map
set bump_columns [lsort -real [dict keys $bumps]]
foreach x $bump_columns {
  if {[llength [lsort -unique [dict get $bumps $x]]] != 1} {
    error "power grid: the bump column at $x um mixes VDD and VSS"
  }
}
set first_net [lindex [dict get $bumps [lindex $bump_columns 0]] 0]
set pitch [expr {[lindex $bump_columns 1] - [lindex $bump_columns 0]}]
if {abs($pitch - $bump_pitch) > 0.001 || $first_net ne "VDD"} {
  error "power grid: the bump map has columns $pitch um apart starting with $first_net"
}
puts "flow: [llength $bump_columns] bump columns from $bump_map"

# The M8 straps line up with the slices' M6 straps, so that each stack from M8
# goes straight down to a slice through M7
set slice_y [expr {[[[lindex [lmap inst [$block getInsts] { expr {[string match $slice_pattern [$inst getName]] ? $inst : [continue]} }] 0] getBBox] yMin] / double($dbu)}]
set upper_offset [expr {fmod($slice_y + 0.513, $strap_pitch)}]

# Rails on M1 and M2, straps on M5 and M6 over the top's own rows, M7 straps
# across the die, M8 at the slices' strap pitch, and M9 under each bump column
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $strap_pitch -offset $upper_offset
# The kit allows M9 at most 2 um wide, so each bump column gets a group of
# narrow straps across its footprint in place of one wide strap. The offset
# places a strap's centre line, and the grid starts with VSS unless told,
# while the first bump column is VDD.
foreach shift $bump_strap_offsets {
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing [expr {$bump_pitch - $bump_strap_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {[lindex $bump_columns 0] + $shift}] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 spacing needs a wider cut pitch than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The kit's V8 spacing needs a wider cut pitch than pdngen's default
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 pins to the M5 straps and the slices' M6 pins to the M7 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $hardened_blocks
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
