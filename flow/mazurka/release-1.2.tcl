# Top level, release 1.2

# Clock tree, in ps. The arrival is what the slices' insertion delay asks of
# the tree, with no target of its own. The skew bound stays tight, since the
# top's register to register hold padding doubled at 40 ps.
set clock_latency_target ""
set clock_max_skew   15

# Each SRAM clock buffer hangs two levels above the leaf, so the SRAM takes
# its inputs ahead of the registers that launch them. The top's SRAMs sit
# deeper in a longer tree than the slice's, and one level left 606 of their
# inputs padded.
set sram_clock_lead  2

# Pins stay where release 1.1's abstract has them
set pin_places       flow/mazurka/pin_places_1.1.txt

# Hold is repaired after the tree and on the extracted routes, not on the
# global routes' estimate, which padded some of the top's ends 40 ps past
# what the extracted layout needs
set global_route_hold_repair 0
