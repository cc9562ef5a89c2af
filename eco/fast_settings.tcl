# the grade's constraints: core_clk at 7.40 ns and the time-tagger port at 65% of it
set func_sdc constraints/func_fast.sdc

# the base's utilization target, for the floorplan check
set target_utilization 0.51

# placement
set unit_padding {u_branch_metric 1}

# scan
set scan_out_buffers_removed 1

# clock tree
# Weak cells high in the tree added levels and insertion in the drift revision's tree. Every read
# branch gets the deepest one's levels, since a macro whose read registers hang two levels below
# its branch leads them by too little for the read path at 7.40 ns.
set sram_clock_branches 1
set sram_read_levels_even 1
set clock_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# The read path needs 0.20 ns of lead, and an SRAM enable from the middle column loses its slack at
# about 1.1 ns of lead (design review R63).
set sram_lead_bounds {0.20 0.45}

# timing repair
# The grade's placement leaves the scan enable's first buffers far from its pin, and the port's
# own net is under case analysis, which design repair passes over.
set case_port_buffers {scan_mode scan_en}

# timing on sign-off's parasitics from the clock tree on
set corner_parasitics 1
set setup_margin 0.1
set route_setup_margin 0.0
set eco_setup_margin 0.3

# routing
set west_margin_obstructed 1
