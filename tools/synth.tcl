# Synthesis script

set top    $::env(DESIGN)
set output $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Read the kit
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
# Read macro views last, since the first library sets the time unit
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin, the scan flops themselves and the smallest drive strengths
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with hardened blocks as black boxes
set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the instantiated clock gates, enabled or not
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# Gate the clocks of registers that share an enable, where a release asks for it.
# The gates' test enable is tied low here and joined to scan_en after the floorplan.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
  puts "synthesis: clock gating with $::env(SYNTH_CLOCK_GATE)"
}

synthesize -stages $output/stages

# Write the reports and the netlist
report_results > $output/results.rpt
report_cell_usage > $output/cells.rpt
report_checks -path_count 5 > $output/timing.rpt
write_register_record $output/registers.tsv
write_netlist $output/synth.v
