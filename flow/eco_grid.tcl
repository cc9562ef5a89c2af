source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/2_scan_swap.odb

# The grid came with the base floorplan; only the scan flops, made after it, join the supplies.
source flow/supplies.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $env(BUILD_DIR)/3_pdn.odb
write_def $env(BUILD_DIR)/3_pdn.def
