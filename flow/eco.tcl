source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
file mkdir $env(BUILD_DIR)/reports
read_db $env(BUILD_DIR)/11_fill.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# violations on the extracted design
extract_stage $env(BUILD_DIR)/11_fill
report_stage eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators
set cells_before [llength [[ord::get_db_block] getInsts]]

# repair round
# Repair works on the extracted parasitics. Fillers make way for new cells and come back after
# routing. Cells that repair adds or moves are routed again in the incremental session, and the
# rest keeps its wires.
remove_fillers
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
# hold buffers load the nets that they split
repair_design -cap_margin $eco_cap_margin
detailed_placement
source flow/supplies.tcl
global_route -end_incremental

set_thread_count $route_threads
detailed_route -output_drc $env(BUILD_DIR)/reports/eco_drc.rpt -verbose 1
filler_placement $filler_cells
source flow/supplies.tcl
check_placement
check_antennas -report_file $env(BUILD_DIR)/reports/antennas_eco.rpt
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added, fillers included"

write_db $env(BUILD_DIR)/12_eco.odb
write_def $env(BUILD_DIR)/12_eco.def

extract_stage $env(BUILD_DIR)/12_eco
report_stage eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
