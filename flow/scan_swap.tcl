# Scan swap stage

source flow/setup.tcl
open_stage floorplan

# Match an instance name against the patterns of scan_exempt
proc is_exempt {name} {
  foreach pattern $::scan_exempt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every flop for the scan flop of the same drive and threshold. ASAP7's
# scan flops have only QN, as the plain ones do, so the function is kept. The
# scan flop has two more pins, so the instance is made again under its name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
set exempt 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(L|R|SL)$} $name -> plain vt]} continue
  if {[is_exempt [$inst getName]]} {
    incr exempt
    continue
  }
  if {![dict exists $scan_flop_map $plain]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "flow: $swapped flops swapped for scan flops, $kept left plain, $exempt kept off the chains"

# Join the test enable of clock gates that synthesis tied low to scan_en, so
# that their registers shift, and remove the tie cells left without loads
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan swap: the test enable of [$inst getName] is neither scan_en nor tied low"
  }
  $pin disconnect
  $pin connect $scan_enable
  dict set tie_nets [$net getName] [lindex $drivers 0]
  incr joined
}
dict for {name tie} $tie_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "flow: $joined clock gates' test enables joined to scan_en"

# Count what is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] &&
      ![string match ICG* [$master getName]] && ![is_exempt [$inst getName]]} {
    puts "flow: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "scan swap: $plain registers have no scan twin"
}

save_stage scan_swap
