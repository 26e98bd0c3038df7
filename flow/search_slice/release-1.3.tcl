# Search slice, release 1.3 at 900 MHz

# Floorplan: the width comes from the starting utilization, as in earlier
# releases. Clock gating took cells out of the netlist, so the slice is
# narrower than release 1.1's 155.088 um; at that width it started at 51.8%.

# Clock tree, in ps. The root is no longer padded to a set arrival. A skew
# bound of 40 ps spares the balancing buffers that a tight bound costs, and
# the tree builder may spend up to 30 ps of it on purpose where that takes
# hold cells out.
set clock_latency_target ""
set clock_max_skew   40
set clock_intended_skew 30

# Each SRAM clock buffer hangs one level above the leaf, so the SRAM takes its
# inputs ahead of the registers that launch them
set sram_clock_lead  1

# Registers that capture input ports are clocked this much ahead of their
# leaf at SS, in ps, where a buffer above the leaf allows it
set input_clock_lead 30

# Hold is repaired after the tree and on the extracted routes, not on the
# global routes' estimate, which padded some of the top's ends 40 ps past
# what the extracted layout needs
set global_route_hold_repair 0
