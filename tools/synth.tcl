# words: netlist stages_folder sdc rtl_files..
lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]

set_thread_count 4

# libraries, macros last
foreach library $env(SLOW_LIBS) { read_liberty $library }
read_lef -tech $env(TECH_LEF)

# flip-flops are restricted to the one that has a scan twin, so the scan swap is a plain replacement
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ppmrx $sources
link_design ppmrx

# instantiated clock gates stay, also one that is always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_cell_usage
set macros [get_cells -filter "is_macro == true" *]
puts "synthesis: [llength [get_cells *]] cells, [llength $macros] of them SRAMs"
report_design_area
report_worst_slack -max
report_tns -max
write_netlist $netlist
