# the drift revision's own utilization target in the base's core, for the floorplan check
set target_utilization 0.55

# placement
# The branch metric's table and lookup wiring is the densest in the block, and it lies at the
# mouth of channel A where the nets between the west channels pass.
set unit_padding {u_branch_metric 1}

# scan
set scan_out_buffers_removed 1

# clock tree
set sram_clock_branches 1

# timing on sign-off's parasitics from the clock tree on
# The placement and global-route repairs aim low, so that few cells move before detailed
# routing, and the routed repair takes the margin that sign-off is to keep.
set corner_parasitics 1
set setup_margin 0.1
set route_setup_margin 0.0
set eco_setup_margin 0.55

# routing
set west_margin_obstructed 1
