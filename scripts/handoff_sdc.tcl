# Hand-off SDC of one level, mode and corner

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set build  $::env(HANDOFF_BUILD)
set output $::env(HANDOFF_SDC)
set commit $::env(HANDOFF_COMMIT)
# A speed grade has functional constraints of its own
set grade [expr {[info exists ::env(SDC_GRADE)] ? $::env(SDC_GRADE) : ""}]
set source_sdc constraints/${level}[expr {$grade ne "" && $mode eq "func" ? "_$grade" : ""}]_$mode.sdc

source scripts/final_session.tcl

# Record the SDC standard's commands. Object queries run as they stand, and
# their results are written back out by name.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check
  set_clock_groups set_clock_latency set_sense set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_case_analysis set_drive set_driving_cell
  set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions
  set_port_fanout_number set_resistance set_timing_derate set_voltage
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group set_units
}
set sdc_commands [lmap command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  set command
}]

# Keep each call from a file of constraints/, with its words as substituted
# and the line it stands on. Calls made from inside another command, such as
# those of the sign-off helper, are not the file's own.
set calls {}
proc record {command operation} {
  set site [info frame [expr {[info frame] - 2}]]
  if {[dict get $site type] ne "source"} {
    return
  }
  set file [file normalize [dict get $site file]]
  if {$file eq [file normalize $::source_sdc]} {
    lappend ::calls [list [dict get $site line] $command]
  } elseif {[string match [file normalize constraints]/* $file]} {
    lappend ::calls [list 0 $command]
  }
}

# Read the committed constraints against the built tree, as sign-off does
set ::clock_tree_built 1
foreach command $sdc_commands {
  trace add execution ::$command enter record
}
with_output_to_variable messages {
  set ::failed [catch { uplevel #0 [list source $::source_sdc] } ::error_text]
}
foreach command $sdc_commands {
  trace remove execution ::$command enter record
}
puts -nonewline $messages
if {$failed} {
  error "$source_sdc: $error_text"
}
if {[regexp {WARNING STA-[0-9]+\] [^\n]*not found} $messages]} {
  error "$source_sdc names an object that the final netlist does not hold"
}
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clocks [get_name $clock]
  }
}
puts "handoff: $level $mode $corner, [llength $calls] commands from $source_sdc"

# Write one word of a command: a list of objects as a query by name, anything
# else as it was given
proc sdc_word {word} {
  if {[catch { llength $word } count] || $count == 0} {
    return [list $word]
  }
  set types {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return [list $word]
    }
    lappend types $type
  }
  set types [lsort -unique $types]
  if {[llength $types] > 1} {
    error "a list mixes objects of the kinds $types, which one query cannot name"
  }
  set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
                       LibertyCell get_lib_cells LibertyPort get_lib_pins LibertyLibrary get_libs} $types]
  set names [lsort -dictionary -unique [lmap item $word { get_full_name $item }]]
  if {[llength $names] == 1 && [list [lindex $names 0]] eq [lindex $names 0]} {
    return "\[$query [lindex $names 0]\]"
  }
  if {[regexp {[\s{}\\]} [join $names ""]]} {
    return "\[[list $query $names]\]"
  }
  return "\[$query {[join $names]}\]"
}

proc object_name {word} {
  expr {[regexp {^_[0-9a-f]+_p_\w+$} $word] ? [get_full_name $word] : $word}
}

# Read the clock arrival at a reference pin, early and late, with the mode's derates
set references {}
proc reference_times {clock pin} {
  set key [list $clock [get_full_name $pin]]
  if {![dict exists $::references $key]} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    regsub -all {[][{}()*+?.\\^$|]} $clock {\\&} pattern
    if {![regexp "\\($pattern \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set ::references $key [list [format %.3f $early] [format %.3f $late]]
  }
  dict get $::references $key
}

# Write a port delay against a reference pin as one against the clock's edge.
# The timer counts -max from the pin's late arrival and -min from its early
# one, so each side gets its own line unless the command names only one.
proc port_delays {command words} {
  set keys {}
  set flags {}
  set values {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {$word in {-clock -reference_pin}} {
      dict set keys $word [lindex $words [incr at]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  foreach flag {-clock_fall -network_latency_included -source_latency_included} {
    if {$flag in $flags} {
      error "$command with -reference_pin and $flag has no number to stand for it"
    }
  }
  if {[llength $values] != 2 || ![dict exists $keys -clock]} {
    error "$command with -reference_pin: cannot read [join $words]"
  }
  lassign $values delay objects
  set clock [object_name [dict get $keys -clock]]
  lassign [reference_times $clock [dict get $keys -reference_pin]] early late
  set sides [lmap side {-max -min} { if {$side ni $flags} continue; set side }]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set others [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set offset [expr {$side eq "-max" ? $late : $early}]
    set value [format %.3f [expr {$delay + $sign * $offset}]]
    lappend lines [join [list $command $value -clock [list $clock] $side {*}$others [sdc_word $objects]]]
  }
  return $lines
}

# Write one recorded command
proc sdc_lines {command} {
  set name [lindex $command 0]
  set words [lrange $command 1 end]
  if {"" in $words} {
    error "$name has an empty argument, a query that matched nothing: [join $command]"
  }
  if {$name in {set_input_delay set_output_delay} && "-reference_pin" in $words} {
    return [port_delays $name $words]
  }
  list [join [concat $name [lmap word $words { sdc_word $word }]]]
}

# Write the body: the commands in the order they ran, each under the comments
# that stood above it in the committed file
set file [open $source_sdc]
set text [split [string trimright [read $file] \n] \n]
close $file
set title [lindex $text 0]
set next 2
if {![string match #* $title]} {
  set title "# $level, $mode mode"
  set next 1
}
set body {}
foreach call $calls {
  lassign $call line command
  for {} {$next < $line} {incr next} {
    set source_line [string trim [lindex $text $next-1]]
    if {[regexp {^(#.*)?$} $source_line]} {
      lappend body $source_line
    }
  }
  if {$line} {
    set next [expr {max($next, $line + 1)}]
  }
  lappend body {*}[sdc_lines $command]
}
foreach source_line [lrange $text $next-1 end] {
  set source_line [string trim $source_line]
  if {[regexp {^(#.*)?$} $source_line]} {
    lappend body $source_line
  }
}

# Sum a file
proc sha256 {file} {
  lindex [exec sha256sum $file] 0
}

# Write the header: the files measured on, and the reference of each clock
set header [list $title "#" \
  "# Written by scripts/handoff_sdc.tcl from $source_sdc for the $view" \
  "# corner ($corner), at commit $commit. The committed file counts its port" \
  "# budgets from the registers' mean clock arrival, which a helper of the" \
  "# sign-off tool reads off the layout. Here that reference is written out as" \
  "# numbers, measured at $corner on the final layout built from that commit:" \
  "#   database    final.odb  sha256 [sha256 $build/$level/final.odb]" \
  "#   netlist     final.v, $level.v here  sha256 [sha256 $netlist]" \
  "#   parasitics  final_$view.spef, ${level}_$view.spef here  sha256 [sha256 $parasitics]"]
foreach {lef lib} $block_views {
  lappend header "#   block view  [file tail $lib]  sha256 [sha256 $lib]"
}
if {[dict size $references]} {
  lappend header "#" \
    "# Each clock's reference is the register nearest its mean arrival. The times" \
    "# are in ps, with the derates of this mode:"
  dict for {key times} $references {
    lassign $key clock pin
    lassign $times early late
    set mean [expr {[info commands ::mean_clock_arrival] ne "" ? [format %.3f [mean_clock_arrival $clock]] : "?"}]
    lappend header "#   $clock: mean $mean, register $pin, early $early, late $late"
  }
  lappend header \
    "# Every input delay that counted from a reference adds the late time to its" \
    "# -max value and the early time to its -min value, and every such output" \
    "# delay subtracts them. The clocks must be propagated, as the last line sets."
} else {
  lappend header "#" "# No port delay counts from a reference pin in this mode."
}

# State the units
set units_line [list set_units -time [dict get {1e-09 ns 1e-12 ps} [format %g [sta::unit_scale time]]] \
                  -capacitance [dict get {1e-12 pF 1e-15 fF} [format %g [sta::unit_scale capacitance]]]]

# Write the file, one command a line
set lines [concat $header [list "" $units_line] $body [list "" "# Clocks through the built tree" \
  "set_propagated_clock \[[list get_clocks $clocks]\]"]]
set squeezed {}
foreach line $lines {
  if {$line ne "" || [lindex $squeezed end] ne ""} {
    lappend squeezed $line
  }
}
file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $squeezed \n]
close $file
puts "handoff: wrote $output, [llength $body] lines from the committed file, [dict size $references] references"
