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
# The kit's RC rules are nominal only. A flow on nominal parasitics writes no typical file, and
# the typical view then reads the slow corner's, which is the same extraction.
set spef $env(BUILD_DIR)/final_$corner.spef
if {$corner eq "typ" && ![file exists $spef]} { set spef $env(BUILD_DIR)/final_slow.spef }
read_spef $spef

file mkdir $env(BUILD_DIR)/views
write_timing_model -library_name ppmrx_$corner -cell_name ppmrx $env(BUILD_DIR)/views/ppmrx_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $env(BUILD_DIR)/views/ppmrx.lef }
