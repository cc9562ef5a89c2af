source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
read_db $env(BUILD_DIR)/12_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics

# database, layout and netlist, written before extraction
write_db $env(BUILD_DIR)/final.odb
write_def $env(BUILD_DIR)/final.def
write_verilog $env(BUILD_DIR)/final.v
write_verilog -include_pwr_gnd $env(BUILD_DIR)/final_power.v
write_sdc $env(BUILD_DIR)/final.sdc

# parasitics
# The kit's extraction rules hold one model. Nominal: both corners' files come from the same
# extraction and differ only in their name. Corner parasitics: each file is scaled to its corner.
extract_parasitics -ext_model_file $extraction_rules
if {$corner_parasitics} {
  write_spef $env(BUILD_DIR)/final.spef
  read_corner_files $env(BUILD_DIR)/final
} else {
  foreach corner {slow fast} { write_spef $env(BUILD_DIR)/final_$corner.spef }
  foreach corner {slow fast} { read_spef -corner $corner $env(BUILD_DIR)/final_$corner.spef }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final

# endpoints by slack, for the correlation with sign-off's timing
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end -digits 4 > $env(BUILD_DIR)/reports/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -format end -digits 4 > $env(BUILD_DIR)/reports/final_hold_fast.rpt
