# Scan capture, read only by flow/capture_masks.tcl to find the flops that capture data from the
# other clock tree. The two trees get unrelated clocks with no exception between them, so every
# path from one tree to the other is reported.

# clocks
# In test the multiplexer hands core_clk to the APB tree. A clock defined on its output stops
# core_clk there, so the APB tree's registers are clocked by apb_clk alone.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_pins u_apb_clock_mux.u_cell/X]

# capture
# scan_mode selects the test clock and takes each reset from its pin, and scan_en low has every
# flop load its functional input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
