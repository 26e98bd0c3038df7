# Top level settings

set macro_masters   {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
set hardened_blocks {search_slice}

# Outline: a 5:1 rectangle of four slices, two channels, the top's region and
# two corridors, each corridor sized to its counted wires
set die_aspect       5.0
set slice_pattern    u_slice*
set channel_width    10.0
set corridor_min     20.0
set track_share      0.6
set top_utilization  0.6
set macro_halo       2.0
set data_channel     20.0
set middle_logic     30.0

# Top region macros: the cache data in two facing pairs, the tag beside the
# coalescer on the north side, the ID table near the south edge
set data_pattern     *u_data*
set tag_pattern      *u_tag*
set id_table_pattern *u_id_table*
set macro_pairs      [list $data_pattern]
set single_macros    2

# Pins: south and north over the top region on M5, west in the corridors on M4
set pins_north       {m_axi_*}
set pins_south       {dreq_* dret_* clk rst_n}
# Commands enter the slices on their north edge and results leave on their
# south edge, so qcmd_* takes the north corridor and qres_* the south one
set pins_west_north  {qcmd_*}
set pins_west_south  {qres_* csr_* scan_*}

# Routing and supply: signals to M7, M8 and M9 for supply only
set routing_layers   M2-M7
set clock_layers     M4-M7
set strap_pitch      5.4
# M5 strap pair: VDD from the offset, then VSS, 0.312 um in all, and the room
# kept clear of pins on either side
set strap_offset     0.3
set strap_pair       0.312
set strap_keepout    0.2
set bump_pitch       50.0
set bump_map         flow/mazurka/bumps.txt
# M9 straps under each bump column: centres from its x, in um, across the
# bump's 16 um footprint. The grid generator silently leaves out a strap that
# stands closer than about its width plus 0.4 um to the one before, so the
# four straps keep gaps of 2.4 um.
set bump_strap_width 2.0
set bump_strap_offsets {-6.6 -2.2 2.2 6.6}
# M8 carries the supply sideways from each bump column, 50 um each way, and
# sets most of the static drop, so its straps are wide
set m8_strap_width   1.6
set m8_strap_spacing 1.1
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_R

# Scan: the top's own chains, three on clk and the register port's on csr_clk
set scan_chains      {16 clk 17 clk 18 clk 19 csr_clk}
set scan_order       lanes
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_first_stage {*sync*stage1*}
# Registers that carry the slices' chains along the corridors stay plain,
# because in shift they must take their data input, not a chain of the top
set scan_exempt      {*u_scan_pipe*}

# Placement
set place_density    0.6

# Clock tree and repair, in ps
set clock_max_skew   25
set clock_max_slew   60
set clock_intended_skew 0
set input_clock_lead 0
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The tree spans the whole die, and its mean arrival at SS came out between
# 434 and 481 ps over the builds, so the target sits in that range
set clock_latency_target    450
set clock_latency_tolerance 80
set clock_pad_buffer   BUFx6f_ASAP7_75t_L
set clock_pad_step     20
# SRAM clock buffers hang on the leaf's own input net
set sram_clock_lead  0
set setup_margin     10
set hold_margin      5
set global_route_hold_repair 1
set eco_setup_margin 5
set eco_hold_margin  5
