# Top level, release 1.3 at 900 MHz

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

# Outline: release 1.1's die, whose abstract this release keeps. The slices
# came out narrower at their starting utilization, and the top's region takes
# the length that they leave.
set die_size         {831.6 166.32}

# The top's region stays release 1.1's, 191.248 um wide in the middle of the
# die, where its macros, logic and clock tree were closed. With the region
# that the narrower slices leave (215.440 um), the top spread out and its
# hold cells rose from 2,858 to 4,079: register to register from 724 to
# 1,287 and slice outputs from 40 to 336 (run top h).
set top_region_width 191.248

# Hold after the tree is repaired with 15 ps to spare. At 900 MHz the routed
# layout came out up to 14 ps below the tree stage's estimate, and the ECO's
# repair on the extracted routes took 1,170 to 3,351 cells for ends a few ps
# short (runs top a to d, run record Implementation of release 1.3).
set hold_margin 15

# The ECO pads only ends under 3 ps. With 5 ps it put 1,120 hold cells on the
# ends that the routes left between 0 and 5 ps, where 2 ends failed (run top
# e). Sign-off read release 1.2's top 2.0 ps under the flow (+4.6 against
# +6.6 ps at FF).
set eco_hold_margin 3
