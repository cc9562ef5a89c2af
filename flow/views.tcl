# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
source flow/settings.tcl
set corner $env(VIEW_CORNER)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach library $env([string toupper $corner]_LIBS) { read_liberty $library }
read_db $env(BUILD_DIR)/final.odb

# Constraints without the input drivers, so that no arc carries a driving cell.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
# The flow extracts once (the kit's RC rules are nominal only), so the typical view reads the
# slow corner's file.
read_spef $env(BUILD_DIR)/final_[expr {$corner eq "typ" ? "slow" : $corner}].spef

file mkdir $env(BUILD_DIR)/views
write_timing_model -library_name ppmrx_$corner -cell_name ppmrx $env(BUILD_DIR)/views/ppmrx_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $env(BUILD_DIR)/views/ppmrx.lef }
