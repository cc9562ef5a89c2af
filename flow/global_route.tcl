source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
file mkdir $env(BUILD_DIR)/reports
read_db $env(BUILD_DIR)/8_repair_timing.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics

# capacity
# Lower metals keep room for pin access, which the detailed router needs most on Metal2.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# The die's west margin beside count1 and the posterior, between the core and the die edge, is
# one routing cell wide. Nets between the two west channels that take it overflow there, so where
# the settings say so it carries no signal, and they take the middle column.
if {$west_margin_obstructed} {
  set block [ord::get_db_block]
  set count1 [[$block findInst u_ingest.u_count1.u_sram] getBBox]
  set posterior [[$block findInst u_inner.u_posterior.u_sram] getBBox]
  set edge [[$block getDieArea] xMin]
  # clear of the time-tagger pins, whose span ends at count1's south edge
  set clearance [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $edge [expr {[$count1 yMin] + $clearance}] \
      [$count1 xMin] [expr {[$posterior yMax] - $clearance}]
  }
}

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
set repair_options [expr {[info exists env(ROUTE_REPAIR_OPTIONS)] ? $env(ROUTE_REPAIR_OPTIONS) : ""}]
repair_timing -setup -setup_margin $route_setup_margin {*}$repair_options
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
source flow/supplies.tcl
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_stage global_route

write_db $env(BUILD_DIR)/9_global_route.odb
write_def $env(BUILD_DIR)/9_global_route.def
