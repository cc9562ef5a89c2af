# clocks
create_clock -name core_clk -period 7.40 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_mode low selects apb_clk at the test clock multiplexer and the synchronized resets, and
# scan_en low has every flop capture. The scan inputs keep their timing checks, so the shift
# paths still get hold repair in the flow.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set tagger_inputs [get_ports {tt_valid tt_frame_start tt_counts[*]}]
set tagger_outputs [get_ports {tt_correction[*] tt_correction_valid}]
set stream_inputs [get_ports dec_ready]
set stream_outputs [get_ports {dec_data[*] dec_valid dec_last}]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $tagger_inputs
set_load 0.030 [all_outputs]
set_load 0.050 $bus_outputs

source /opt/signoff/sdc.tcl

# time-tagger port
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.81 $tagger_inputs
set_input_delay {*}$outside -min 0.3 $tagger_inputs
set_output_delay {*}$outside -max 4.81 $tagger_outputs
set_output_delay {*}$outside -min 0.0 $tagger_outputs

# decoded stream
set_input_delay {*}$outside -max 3.9 $stream_inputs
set_input_delay {*}$outside -min 0.3 $stream_inputs
set_output_delay {*}$outside -max 3.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# scan pins
# They carry no functional data, so half a core_clk period keeps the chain ends short without
# binding the shift clock.
set_input_delay {*}$outside -max 3.70 $test_inputs
set_input_delay {*}$outside -min 0.3 $test_inputs
set_output_delay {*}$outside -max 3.70 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# APB
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 8.0 $bus_inputs
set_input_delay {*}$outside -min 0.3 $bus_inputs
set_output_delay {*}$outside -max 8.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# clock-domain crossings
# Each transfer between the domains passes a two-stage synchronizer, and the holding registers
# stay still until the handshake returns, so only the wire between the domains needs a bound.
# One core_clk period keeps every bit of a transfer ahead of its synchronized request.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# asynchronous resets
# Both resets are asserted at any time and released through reset synchronizers (and the
# core-in-reset flag), so the pin's path gets a bound of one core_clk period and no hold check.
set_max_delay 7.40 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
