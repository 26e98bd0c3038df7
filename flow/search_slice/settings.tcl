# Search slice settings

set macro_masters   {fakeram_256x128}
set hardened_blocks {}

# Floorplan
set core_utilization 0.54
# The macros' 84 um with 20 um rows above and below them for the port registers.
# At 113.4 um the slice came out 171 um wide, and the 5:1 die then needed
# corridors of 33 um where their wires need 21 um.
set core_height      124.2
set macro_halo       2.0
set macro_back_gap   2.0
# Queue banks on the west, filter banks on the east, nearest the pins
set macro_pairs      {{*u_queue*} {*u_filter*}}
set single_macros    0

# Pins: north and south edges on M5, in the east half, which faces the top's region
set pin_layer        M5
set pin_side_layer   M4
set pins_north       {cmd_* req_* line_*}
set pins_south       {ids_* ret_* res_* bist_* stat_* scan_* clk rst_n}

# Routing and supply
set routing_layers   M2-M6
set clock_layers     M4-M6
set strap_pitch      5.4
# M5 strap pair: VDD from the offset, then VSS, 0.312 um in all, and the room
# kept clear of pins on either side
set strap_offset     0.3
set strap_pair       0.312
set strap_keepout    0.2
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_R

# Scan
set scan_chains      {0 clk 1 clk 2 clk 3 clk}
set scan_order       columns
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set sync_first_stage {*sync*stage1*}
set scan_exempt      {}

# Placement
set place_density    0.62

# Clock tree and repair, in ps
set clock_max_skew   25
set clock_max_slew   60
set clock_intended_skew 0
set input_clock_lead 0
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_latency_target    250
set clock_latency_tolerance 15
set clock_pad_buffer   BUFx6f_ASAP7_75t_L
set clock_pad_step     20
# SRAM clock buffers hang on the leaf's own input net
set sram_clock_lead  0
set setup_margin     10
set hold_margin      5
set global_route_hold_repair 1
set eco_setup_margin 5
set eco_hold_margin  5
