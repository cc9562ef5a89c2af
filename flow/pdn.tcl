source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/2_scan_swap.odb

# supplies
source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, straps on the two top metals, block pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Metal5 straps cross each macro's upright Metal4 supply pins and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply net whole
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $env(BUILD_DIR)/3_pdn.odb
write_def $env(BUILD_DIR)/3_pdn.def
