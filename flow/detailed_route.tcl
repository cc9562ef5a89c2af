source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
file mkdir $env(BUILD_DIR)/reports
read_db $env(BUILD_DIR)/9_global_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# The thread count is pinned, so that runs repeat on any machine.
set_thread_count $route_threads
detailed_route -output_drc $env(BUILD_DIR)/reports/detailed_route_drc.rpt -verbose 1
check_antennas -report_file $env(BUILD_DIR)/reports/antennas_detailed_route.rpt

write_db $env(BUILD_DIR)/10_detailed_route.odb
write_def $env(BUILD_DIR)/10_detailed_route.def

extract_stage $env(BUILD_DIR)/10_detailed_route
report_stage detailed_route
