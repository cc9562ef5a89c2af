# functional-mode constraints
set func_sdc constraints/func.sdc

# floorplan
set target_utilization 0.51
set aspect_ratio 1.3
# aspect ratio of the die; an empty core height sizes the core from the netlist's cell area
# The outline is frozen with the RTL at the height that the 51% rule gave the frozen netlist.
set core_height 1319.22
# cell area that placement adds (timing repair, scan enable tree), as a share of the netlist's
set placement_growth 0.05
set core_margin_x 3.36
set core_margin_y 3.78
set west_column_width 784.48
set east_column_width 402.61
# share of the west column's free height given to channel A, and of the east column's to C1
set channel_a_share 0.5
set channel_c1_share 0.5
# keep-outs around each SRAM: along its pin edge and along its other edges
set macro_halo_pins 10.0
set macro_halo_sides 2.0
set narrow_channel 20.0
# Two SRAMs that stand one above the other, top edge to top edge (count1 and posterior, bank1 and
# bank2), stand this far apart. Their n-wells reach their top edges and their Metal2 comes within
# 0.03 um of them, so two top edges that touch break the kit's NW.b and M2.b. Ten rows keep each
# SRAM's 2 um halo clear of the other's.
set macro_gap 4.2

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 50.4
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# routing
# Metal1 carries the rails and the cell pins, so signals route from Metal2
set signal_layers Metal2-Metal5

# scan
set scan_chains 8
set scan_flop sg13g2_sdfrbpq_1
set lockup_latch sg13g2_dllrq_1
# the buffers of synthesis that drove the tied scan-out ports go once the chains drive them; the
# base keeps them
set scan_out_buffers_removed 0

# placement
# width of the strip along the west edge that holds the time-tagger port registers
set port_strip_width 60.0
# rows along each SRAM's pin edge, beyond its keep-out, that hold its read registers
set read_register_rows 3

# spare cells, one cluster at each grid point clear of the macros and bands
set spare_pitch 160.0
set spare_clearance 5.0
set spare_mix {sg13g2_dfrbpq_1 sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_inv_2 sg13g2_buf_2}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set place_density 0.60
# SRAM pins that share one tie cell, and the stretch of pin edge that they span
set tie_fanout 8
set tie_span 50.0
set timing_driven 1
# cells inflated where the placer's own routing estimate is crowded
set routability_driven 0
# parts of units held to a channel: name, register pattern, channel_a or channel_b
set unit_regions {}
# empty sites on each side of a unit's cells during global placement, by unit
set unit_padding {}
# width of the strip of the middle column beside count1 and the posterior that global placement
# leaves to the wires between channels A and B
set corridor_width 0
# The drift revision adds about 8% of the cell area to these units. A drift-size placement pads
# their registers by that much; the base placement leaves drift_growth at 0.
set drift_units {u_estimator.* u_branch_metric.*}
set drift_growth 0.0
# SRAM read register reach
set read_register_distance 50.0


# clock tree
# The trunk rises to Metal4 and Metal5 at double width, so the far SRAM clocks arrive within the
# insertion limit.
set clock_layers Metal4-Metal5
set clock_root_buffer sg13g2_buf_16
set clock_buffer_distance 350
set clock_cluster_size 8
# buffers and inverters that the tree builder may use; empty leaves the choice to it
set clock_tree_cells {}
# SRAM clock pins lead the registers around them, for the read path and the input hold
set sram_clock_lead 0.4
# a buffer per SRAM for its clock pins and read registers; the base leaves them to the tree builder
set sram_clock_branches 0
set sram_branch_buffer sg13g2_buf_16
# read branches padded to the deepest one's levels, so that every macro gets the same lead
set sram_read_levels_even 0
set sram_lead_buffer sg13g2_buf_4
# least levels from each read register up to its SRAM's branch buffer, counted once the whole
# tree is built; 0 adds none
set sram_read_levels_least 0
# least and most lead of each SRAM's clock pin over its read registers at slow; empty checks none
set sram_lead_bounds {}

# timing repair
# ports under case analysis that get a buffer ahead of their loads; scan_en's first tree level
# stood 420 um of wire from its pin once the SRAM pairs stood apart
set case_port_buffers {scan_mode scan_en}
set setup_margin 0.05
# setup slack that the repair on global routes aims for
set route_setup_margin 0.05
set hold_margin 0.1
# Hold at global route came within 0.01 ns of the extracted figure, so a smaller margin serves there.
set route_hold_margin 0.03
# Routed long nets came out up to 17% over their estimated load, so repair keeps 10% of each
# capacitance limit in hand.
set cap_margin 10
# A cell's output may drive 0.30 pF, and routed wire between the channels measured about 0.6 fF/um,
# so 500 um of routed wire fills the limit. Routes detour about a third around the SRAMs, so repair
# splits wires longer than 350 um before routing.
set max_wire_length 350

# global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
# the die's margin west of count1 and the posterior closed to signal wires
set west_margin_obstructed 0

# detailed routing
set route_threads 8

# routed repair
# The ECO mends what misses on extracted wires; the margins were spent before routing. Sign-off
# times the fast corner with 0.88 of the extracted capacitance, which read hold 0.035 ns below the
# ECO's own figure at an SRAM input, so the ECO keeps 0.05 ns.
set eco_hold_margin 0.05
# The ECO repairs on global-route estimates once routing is incremental, and those read up to 13%
# under the extracted load of long nets, so its capacitance margin is twice that of placement.
set eco_cap_margin 20

# filler
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# parasitics
# The base and the metal revision were closed with both corners on nominal wire values.
set corner_parasitics 0
# setup slack that the routed repair aims for
set eco_setup_margin 0

# a revision or a test case may replace any of these
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} { source $env(FLOW_SETTINGS) }
