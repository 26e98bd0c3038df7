# Slice pin timing seen flat

set build    $::env(BOUNDARY_BUILD)
set corner   $::env(BOUNDARY_CORNER)
set sdc      $::env(BOUNDARY_SDC)
set platform $::env(PLATFORM_DIR)
set view     [dict get {SS slow TT typical FF fast} $corner]
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}

# Stop on anything missing, since a path that is not read is not timed
foreach file [list $sdc $build/mazurka/final.v $build/search_slice/final.v \
                $build/mazurka/final_$view.spef $build/search_slice/final_$view.spef] {
  if {![file exists $file]} {
    puts "boundary: missing $file"
    exit 1
  }
}

# Read the kit at this corner and both levels' final netlists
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
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $build/search_slice/final.v
read_verilog $build/mazurka/final.v
link_design -hier mazurka
read_spef $build/mazurka/final_$view.spef
foreach slice $slices {
  read_spef -path $slice $build/search_slice/final_$view.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take each slice's mean clock arrival at its registers as its reference, as
# the slice's own port budgets count from it
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}
set period [get_property [get_clocks clk] period]
foreach slice $slices {
  set sum($slice) 0.0
  set count($slice) 0
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slice [lindex [split [get_full_name $pin] /] 0]
  if {$slice ni $slices} {
    continue
  }
  set times [clock_arrival $pin]
  if {$times ne ""} {
    set sum($slice) [expr {$sum($slice) + [lindex $times 1]}]
    incr count($slice)
  }
}
foreach slice $slices {
  if {$count($slice) == 0} {
    puts "boundary: no register clock of $slice could be read"
    exit 1
  }
  set mean($slice) [expr {$sum($slice) / $count($slice)}]
  puts [format "boundary: %s mean late clock arrival %.1f ps at %d registers" $slice $mean($slice) $count($slice)]
}

# Walk the worst setup path of every end that a slice pin leads to or from.
# Into a slice, the top's share is the arrival at the first pin inside it,
# against the slice's mean clock. Out of a slice, it is what the top needs after
# the last pin inside it: the period less the required time at that pin,
# against the same mean clock.
set need {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e6] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set from [lindex [split $start_name /] 0]
  set to [lindex [split $end_name /] 0]
  set from_slice [expr {$from in $slices}]
  set to_slice [expr {$to in $slices}]
  if {(!$from_slice && !$to_slice) || $from eq $to} {
    continue
  }
  set slack [get_property $path_end slack]
  set trace {}
  foreach point [get_property $path_end points] {
    lappend trace [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  set previous_inside 0
  set previous {}
  foreach step $trace {
    lassign $step name arrival
    set inside [lindex [split $name /] 0]
    set in_slice [expr {$inside in $slices && [llength [split $name /]] > 1}]
    if {$previous ne "" && $in_slice && !$previous_inside} {
      # Entered a slice
      lappend need [list in $inside $name [expr {$arrival - $mean($inside)}] $slack]
    }
    if {$previous ne "" && !$in_slice && $previous_inside} {
      # Left a slice: what the top needs after the last pin inside it
      lassign $previous last last_arrival
      set last_slice [lindex [split $last /] 0]
      set share [expr {$period + $mean($last_slice) - ($last_arrival + $slack)}]
      lappend need [list out $last_slice $last $share $slack]
    }
    set previous_inside $in_slice
    set previous $step
  }
}

# Report each direction by port group: the largest share of the top, the
# largest share of the slice (period less the top's share and the flat
# slack), and the window that a budget of the group can take
foreach direction {in out} {
  set groups {}
  foreach item $need {
    lassign $item dir slice pin share slack
    if {$dir ne $direction} {
      continue
    }
    set port [lindex [split [get_full_name [get_nets -of_objects [get_pins $pin]]] /] end]
    regsub {\[[0-9]+\]$} $port {} group
    set inner [expr {$period - $share - $slack}]
    if {![dict exists $groups $group]} {
      dict set groups $group {0 -1e9 -1e9 1e9}
    }
    lassign [dict get $groups $group] paths top_share slice_share worst_slack
    dict set groups $group [list [expr {$paths + 1}] [expr {max($top_share, $share)}] \
                              [expr {max($slice_share, $inner)}] [expr {min($worst_slack, $slack)}]]
  }
  if {[dict size $groups] == 0} {
    puts "boundary: no path $direction of a slice was read"
    exit 1
  }
  puts [format "boundary: %-3s %-16s %6s %9s %9s %10s %22s" $direction group paths "top" "slice" "flat slack" "budget window"]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] paths top_share slice_share worst_slack
    puts [format "boundary: %-3s %-16s %6d %9.1f %9.1f %10.1f %10.1f..%-10.1f" $direction $group $paths \
            $top_share $slice_share $worst_slack $top_share [expr {$period - $slice_share}]]
  }
}
exit 0
