# Timing of one SDC on a final layout, for the hand-off check

set level  $::env(CHECK_LEVEL)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set build  $::env(CHECK_BUILD)
set sdc    $::env(CHECK_SDC)
set reader $::env(CHECK_READER)
set result $::env(CHECK_RESULT)

file delete $result $result.sdc
source scripts/final_session.tcl
set failures {}

if {$reader eq "helper"} {
  # Read the committed constraints as sign-off does: against the built tree,
  # with the helper, then the parasitics again, since the timer keeps each
  # net's reduced model from the helper's arrivals
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $parasitics
} else {
  # Read a hand-off SDC in an interpreter that knows the SDC standard's
  # commands alone, one command at a time. An error, a warning or an unknown
  # command fails the line.
  set standard {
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
    set_wire_load_selection_group set_units current_instance
    set_hierarchy_separator all_clocks all_inputs all_outputs all_registers
    current_design get_cells get_clocks get_lib_cells get_lib_pins get_libs
    get_nets get_pins get_ports
  }
  set sandbox [interp create -safe]
  foreach command [$sandbox eval {info commands}] {
    if {$command ni {set expr list}} {
      $sandbox hide $command
    }
  }
  # Note an empty word, which stands for a query that matched nothing. A trace
  # does it, since the timer reads the frames of its callers.
  proc note_empty {call operation} {
    if {"" in [lrange $call 1 end]} {
      set ::empty [namespace tail [lindex $call 0]]
    }
  }
  set standard [lmap command $standard {
    if {[info commands ::$command] eq ""} continue
    set command
  }]
  foreach command $standard {
    $sandbox alias $command ::$command
    trace add execution ::$command enter note_empty
  }

  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set command ""
  set count 0
  for {set at 0} {$at < [llength $lines]} {incr at} {
    if {$command eq ""} {
      set first [expr {$at + 1}]
    }
    append command [lindex $lines $at] \n
    if {![info complete $command]} {
      continue
    }
    if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
      incr count
      set empty ""
      sta::redirect_string_begin
      set code [catch { $sandbox eval $command } message]
      set messages [sta::redirect_string_end]
      puts -nonewline $messages
      if {$code} {
        lappend failures "line $first: $message"
      } elseif {[regexp -line {^.*(WARNING|ERROR).*$} $messages warning]} {
        lappend failures "line $first: [string trim $warning]"
      } elseif {$empty ne ""} {
        lappend failures "line $first: $empty has an empty argument, which names no object"
      }
    }
    set command ""
  }
  if {$command ne ""} {
    lappend failures "line $first: command not closed at the end of the file"
  }
  if {$count == 0} {
    lappend failures "no command in $sdc"
  }
  foreach command $standard {
    trace remove execution ::$command enter note_empty
  }
  interp delete $sandbox
}

# Convert a slack to ps
proc in_ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

set out [open $result.part w]
foreach failure $failures {
  puts "check: $level $mode $corner $reader: $failure"
  puts $out [join [list failure $failure] \t]
}
if {![llength $failures]} {
  # Write the worst setup and hold, then the worst path at each end of the
  # paths from the inputs and to the outputs, which count from the port budgets
  puts $out [join [list setup [format %.4f [worst_slack -max]]] \t]
  puts $out [join [list hold [format %.4f [worst_slack -min]]] \t]
  foreach side {max min} {
    foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
      foreach end [find_timing_paths -path_delay $side -$direction $ports -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [join [list end $side $direction [get_full_name [$end pin]] [in_ps [$end slack]]] \t]
      }
    }
  }
  write_sdc -no_timestamp -digits 6 $result.sdc
  puts "check: $level $mode $corner $reader: setup wns [format %.3f [worst_slack -max]] ps, hold wns [format %.3f [worst_slack -min]] ps"
}
close $out
file rename -force $result.part $result
