source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
read_db $env(BUILD_DIR)/12_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $env(PLATFORM)/setRC.tcl

# database, layout and netlist, written before extraction
write_db $env(BUILD_DIR)/final.odb
write_def $env(BUILD_DIR)/final.def
write_verilog $env(BUILD_DIR)/final.v
write_verilog -include_pwr_gnd $env(BUILD_DIR)/final_power.v
write_sdc $env(BUILD_DIR)/final.sdc

# parasitics
# The kit's extraction rules hold one model, so both corners' files come from the same
# extraction and differ only in their name.
extract_parasitics -ext_model_file $env(PLATFORM)/IHP_rcx_patterns.rules
foreach corner {slow fast} { write_spef $env(BUILD_DIR)/final_$corner.spef }
foreach corner {slow fast} { read_spef -corner $corner $env(BUILD_DIR)/final_$corner.spef }

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final
