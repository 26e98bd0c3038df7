# Supply drop of each slice placement

package require json

set slice_run [lindex $argv 0]
set top_run   [lindex $argv 1]
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
# The limit is 3% at 1.25 times peak power, and drop scales with current
set limit_pct 3.0
set scale     1.25
# Read the SRAM power estimates in mW, which sign-off adds to each macro's
# Liberty power, from the top's limits of the grade
set limits_file [expr {$argc > 2 ? [lindex $argv 2] : "signoff/mazurka.limits.toml"}]
set limits_text [read [open $limits_file]]
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> macro_list]} {
  puts "drop: FAIL no macro_mw estimates in $limits_file"
  exit 1
}
set estimates {}
foreach entry [split $macro_list ,] {
  if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> macro power]} {
    puts "drop: FAIL unreadable estimate '$entry' in $limits_file"
    exit 1
  }
  dict set estimates $macro $power
}
puts "drop: SRAM estimates of $limits_file: $estimates"

set failures 0
proc fail {text} {
  global failures
  puts "drop: FAIL $text"
  incr failures
}
proc read_file {path} {
  if {![file exists $path]} {
    puts "drop: missing $path"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Sign-off's IR check of a level: its verdict and the drop of each rail
proc level_drops {run} {
  set report [json::json2dict [read_file $run/report.json]]
  if {![dict exists $report checks ir status]} {
    puts "drop: $run/report.json has no IR check"
    exit 1
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
      puts "drop: unreadable IR item in $run: [dict get $item text]"
      exit 1
    }
    dict set drops $net $percent
  }
  if {[lsort [dict keys $drops]] ne {VDD VSS}} {
    puts "drop: $run gives drops for [dict keys $drops], not VDD and VSS"
    exit 1
  }
  return [list [dict get $report checks ir status] $drops $report]
}
lassign [level_drops $slice_run] slice_status slice_drops slice_report
lassign [level_drops $top_run] top_status top_drops top_report
puts "drop: sign-off IR check of the slice [string toupper $slice_status], of the top [string toupper $top_status]"

# Sign-off's power is the mean over its whole workload run, which may lie
# under the busiest window's; say so with each result
foreach {level report} [list slice $slice_report top $top_report] {
  if {![dict exists $report figures workload_ns] || ![dict exists $report figures power_mw]} {
    puts "drop: the $level's sign-off run gives no workload power"
    exit 1
  }
  puts [format "drop: %s power %.2f mW, the mean over a workload of %.0f ns" $level \
    [dict get $report figures power_mw] [dict get $report figures workload_ns]]
}

# The top's supply voltage, from its own IR log
set supply ""
regexp {Supply voltage\s*:\s*([0-9.eE+-]+)} [read_file $top_run/ir/VDD.log] -> supply
if {$supply eq "" || $supply <= 0} {
  puts "drop: no supply voltage in $top_run/ir/VDD.log"
  exit 1
}

# The top's worst drop at each slice's supply pins, rail by rail
foreach net {VDD VSS} {
  set worst {}
  set lines [split [string trim [read_file $top_run/ir/$net.voltage.csv]] \n]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    puts "drop: unexpected header in $top_run/ir/$net.voltage.csv"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      puts "drop: unreadable line in $top_run/ir/$net.voltage.csv: $line"
      exit 1
    }
    lassign $fields instance terminal layer x y voltage
    if {$instance ni $slices || $terminal ne $net} continue
    set drop [expr {100.0 * ($net eq "VDD" ? $supply - $voltage : $voltage) / $supply}]
    if {![dict exists $worst $instance] || $drop > [dict get $worst $instance]} {
      dict set worst $instance $drop
    }
  }
  foreach slice $slices {
    if {![dict exists $worst $slice]} {
      fail "$slice has no $net pin in the top's IR report"
      continue
    }
    set top_drop [dict get $worst $slice]
    set slice_drop [dict get $slice_drops $net]
    set total [expr {$top_drop + $slice_drop}]
    set scaled [expr {$scale * $total}]
    set verdict [expr {$scaled <= $limit_pct ? "pass" : "FAIL"}]
    puts [format "drop: %s %s: top %.3f%% at its pins + slice %.3f%% = %.3f%% at sign-off's power, %.3f%% at %.2f times (at most %.1f%%): %s" \
      $slice $net $top_drop $slice_drop $total $scaled $scale $limit_pct $verdict]
    if {$verdict ne "pass"} {
      incr failures
    }
  }
}

# SRAM power: each macro's Liberty power, and sign-off's macro power, which
# must hold the estimates on top of it
# A hardened block counts with the power of its own sign-off run
if {![dict exists $slice_report figures power_mw]} {
  puts "drop: the slice's sign-off run gives no power"
  exit 1
}
dict set estimates search_slice [dict get $slice_report figures power_mw]
foreach {level run report} [list search_slice $slice_run $slice_report mazurka $top_run $top_report] {
  set liberty 0.0
  set estimated 0.0
  foreach line [lrange [split [string trim [read_file $run/power/instances.tsv]] \n] 1 end] {
    lassign [split $line \t] instance cell internal switching leakage total
    if {![dict exists $estimates $cell]} continue
    set liberty [expr {$liberty + 1000.0 * $total}]
    set estimated [expr {$estimated + [dict get $estimates $cell]}]
    puts [format "drop: %s %s %s: %.2f mW from Liberty, estimate %.1f mW" $level $instance $cell [expr {1000.0 * $total}] [dict get $estimates $cell]]
  }
  if {![dict exists $report figures macro_power_mw]} {
    fail "$level: sign-off gives no macro power"
    continue
  }
  set macro [dict get $report figures macro_power_mw]
  set verdict [expr {abs($macro - ($liberty + $estimated)) <= 0.01 * $macro ? "pass" : "FAIL"}]
  puts [format "drop: %s macro power %.2f mW, Liberty %.2f + estimates %.1f mW: %s" $level $macro $liberty $estimated $verdict]
  if {$verdict ne "pass"} {
    incr failures
  }
}

puts "drop: $failures failed"
exit [expr {$failures > 0}]
