# clocks
# In shift mode the test clock multiplexer hands core_clk to the APB tree too.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan_mode selects the test clock and takes each reset from its pin; scan_en shifts every chain.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# every port
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.3 $data_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
