# the grade's constraints: core_clk at 7.40 ns and the time-tagger port at 65% of it
set func_sdc constraints/func_fast.sdc

# the grade's own utilization target in the base's core, for the floorplan check
set target_utilization 0.55

# placement
set unit_padding {u_branch_metric 1}

# scan
set scan_out_buffers_removed 1

# clock tree
set sram_clock_branches 1

# timing on sign-off's parasitics from the clock tree on
set corner_parasitics 1
set setup_margin 0.1
set route_setup_margin 0.0
set eco_setup_margin 0.3

# routing
set west_margin_obstructed 1

# timing repair
# The grade's placement leaves the scan enable's first buffers far from its pin, and the port's
# own net is under case analysis, which design repair passes over.
set case_port_buffers {scan_mode scan_en}
