source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/5_scan_stitch.odb
read_sdc $func_sdc
source $env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers

source flow/spare_cells.tcl

# lockup latches, their ties and the spare cells join the supplies
source flow/supplies.tcl

# Design repair buffers the scan enable and the other wide nets before legalization.
estimate_parasitics -placement
repair_design
source flow/share_ties.tcl

# The read registers sit on their sites from global placement, and improve_placement would
# otherwise slide them along their bands toward their loads. Tie cells that repair put into a
# band stay free.
set held {}
foreach group [[ord::get_db_block] getGroups] {
  if {![string match read_* [$group getName]]} continue
  foreach inst [$group getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
improve_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_db $env(BUILD_DIR)/6_detailed_place.odb
write_def $env(BUILD_DIR)/6_detailed_place.def
write_verilog $env(BUILD_DIR)/6_detailed_place.v
