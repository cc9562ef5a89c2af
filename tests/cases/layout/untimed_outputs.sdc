create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_case_analysis 0 [get_ports scan_mode]
