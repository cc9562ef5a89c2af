# the drift revision's own utilization target in the base's core, for the floorplan check
set target_utilization 0.55

# placement
# The branch metric's table and lookup wiring is the densest in the block, and it lies at the
# mouth of channel A where the nets between the west channels pass.
set unit_padding {u_branch_metric 1}

# scan
set scan_out_buffers_removed 1

# clock tree
# Weak cells high in the tree made it late (run 18). With the hold bound's netlist, drive-4 buffers
# still sat at levels 4, 7 and 10 and the tree grew to 22 levels, so the builder keeps to buffers
# of drive 8 and up and inverters of drive 4 and up. The whole tree's builder rebuilds each read
# branch flat below its read buffer, so the read registers are brought to three levels below the
# branch buffer once the tree is built, with lead buffers of drive 8: drive 4 made those registers
# the latest sinks.
set sram_clock_branches 1
set clock_tree_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set sram_read_levels_least 3
set sram_lead_buffer sg13g2_buf_8
set sram_lead_bounds {0.20 0.45}

# timing repair
# With the hold bound's netlist the scan enable's first buffers lie far from its pin, as in the
# speed grade, and design repair passes over a port under case analysis.
set case_port_buffers {scan_mode scan_en}

# timing on sign-off's parasitics from the clock tree on
# The placement and global-route repairs aim low, so that few cells move before detailed
# routing, and the routed repair takes the margin that sign-off is to keep.
set corner_parasitics 1
set setup_margin 0.1
set route_setup_margin 0.0
set eco_setup_margin 0.55

# routing
set west_margin_obstructed 1
