source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
file mkdir $env(BUILD_DIR)/reports
read_db $env(BUILD_DIR)/8_repair_timing.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_parasitics

# capacity
# Lower metals keep room for pin access, which the detailed router needs most on Metal2.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# An overflow stops the stage here, so congestion is judged before detailed routing.
global_route -congestion_report_file $env(BUILD_DIR)/reports/congestion.rpt -verbose

# antennas
repair_antennas $antenna_diode
source flow/supplies.tcl
check_antennas -report_file $env(BUILD_DIR)/reports/antennas_global_route.rpt

# timing on the routes
# Repair moves cells, so their nets are routed again at the end of the incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
source flow/supplies.tcl
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_stage global_route

write_db $env(BUILD_DIR)/9_global_route.odb
write_def $env(BUILD_DIR)/9_global_route.def
