# Settings of dcmb8, the one-lane level, where they differ from dcmb's

# Floorplan
# Outline fixed before the first placement. The row of six weight macros
# (257.82 um) sets the width, since the cells and the 17,320 um2 of macros
# at 63% and 1.6:1 would need only about 250 um. The core of 257.85 x
# 161.19 um started at 59.4% with the first one-lane synthesis.
set core_width 257.85
set core_height 161.19
set weight_macro_count 6
set buffer_macro_count 2
set placed_utilization_range {0.59 0.75}
# Every instance lies inside the wrapper's u_dcmb
set output_pattern u_dcmb.u_output.*

# Routing
# M4 keeps the upper layers' 5% reserve, not the pin layers' 15%. The read
# wires of each store column run along the band under the row between two
# pin channels. On the first one-lane RTL the global route left 2 tracks
# over at the mouth of the middle channel with 15% and none with 5%. M4
# reaches the macros' pins on its own tracks, and the cells' pins lie on
# M1.
set route_pin_layers M2-M3
set route_upper_layers M4-M7

# Placement
# The one-row floorplan routes without thinned strips
set placement_strips {}

# Routing after hold repair
# dcmb8's route met the slew limit without the second design repair,
# which is left out
set route_hold_slew_margin {}
