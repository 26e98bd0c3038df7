# Layout tool hooks

# Build the clock trees. laypnr's tree builder spends skew on timing unless
# -max_skew bounds it. Skew on purpose, where a level allows it, clocks
# registers apart only where that takes hold cells out.
proc build_clock_tree {max_skew max_slew buffers root_buffer {intended_skew 0}} {
  set skew_options {}
  if {$intended_skew > 0} {
    set skew_options [list -may_skew $intended_skew]
  }
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -apply_ndr none \
    -buf_list $buffers -root_buf $root_buffer {*}$skew_options
}

# Keep repairs off crosstalk. With the cures on, global routing of the top
# added 8,244 buffers (17% of its cells) in the nets into or over the slices,
# and setup at SS came out 5.4 ps worse. The database keeps the setting.
# FLOW_NOISE_CURES=1 leaves them on.
proc keep_repairs_off_crosstalk {} {
  if {[info exists ::env(FLOW_NOISE_CURES)] && $::env(FLOW_NOISE_CURES)} {
    puts "flow: repairs also cure crosstalk"
    return
  }
  set_signoff_parts -noise_cures 0
}

# Extract the routed wires for the timer. Without -for_timing, laypnr gives the
# timer no wires until the SPEF is written and read back (LPN-0014).
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Repair setup and hold on the routed layout, route the changed nets and
# extract again
proc repair_routed {setup_margin hold_margin rules bottom top} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Count the router's violations without changing the routes
proc check_routes {bottom top report} {
  detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $report
}

# Stream out with the kit's cell layouts, leaving the named masters empty
proc stream_gds {layer_map cells empty file} {
  write_gds -tech $layer_map -cells $cells -allow_empty $empty $file
}
